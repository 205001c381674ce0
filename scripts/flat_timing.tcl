set_thread_count $::env(THREADS)
set mode $::env(MODE)
set parasitics $::env(PARASITICS)
set min_slack [expr {[info exists ::env(MIN_SLACK)] ? $::env(MIN_SLACK) : 0.0}]
set clock_tree [expr {$::env(CLOCK_TREE) eq "1"}]
set failures {}

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

# libraries and netlists
define_corners ss ff
foreach corner {ss ff} {
  foreach file $::env(LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
}
foreach file [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $file]} {
    fail "netlist $file is missing"
  }
  read_verilog $file
}
link_design $::env(TOP)

set slices [lsort [lmap cell [get_cells -filter "ref_name == $::env(SLICE)" *] {get_full_name $cell}]]
if {[llength $slices] != $::env(SLICE_COUNT)} {
  fail "[llength $slices] instances of $::env(SLICE) in $::env(TOP), expected $::env(SLICE_COUNT)"
}

# parasitics, the top's own and each slice's under its instance
# Only extracted parasitics count for sign-off. The placement estimate is accepted when asked for,
# and every figure is then labelled with it.
if {$parasitics ni {extracted estimate}} {
  fail "parasitics must be extracted or estimate, not '$parasitics'"
}
foreach corner {ss ff} {
  set top_file [string map [list CORNER $corner] $::env(TOP_PARASITICS)]
  set slice_file [string map [list CORNER $corner] $::env(SLICE_PARASITICS)]
  foreach file [list $top_file $slice_file] {
    if {![file exists $file]} {
      fail "no $parasitics parasitics at $corner: $file is missing"
    }
  }
  read_spef -corner $corner $top_file
  foreach slice $slices {
    read_spef -corner $corner -path $slice $slice_file
  }
}

# Tie cells and drivers without a load carry no wire, so only the other unannotated drivers count.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  fail "cannot read the parasitic annotation report"
}
set unannotated 0
set lines [split $text "\n"]
set start [lsearch -regexp $lines {unannotated drivers}]
foreach line [lrange $lines [expr {$start + 1}] end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} {
    break
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    continue
  }
  if {[string match TIE* [get_property [[lindex $pins 0] instance] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pins]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    puts "flat: no parasitics on the net of $name"
  }
}
if {$unannotated > 0} {
  lappend failures "$unannotated loaded nets without parasitics"
}

# constraints
# Port delays count from the mean clock arrival once a tree exists, which the constraints take from this flag.
set ::clock_tree_built $clock_tree
read_sdc $::env(SDC)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
} else {
  set clocks "ideal clocks, no clock tree"
}
set label [expr {$parasitics eq "estimate" ? "placement estimate of parasitics" : "extracted parasitics"}]

set report [open $::env(REPORT) w]
puts $report "$::env(TOP) flat with [llength $slices] x $::env(SLICE) ([join $slices {, }]), mode $mode"
puts $report "$label, $clocks, $listed drivers without parasitics, $unannotated of them loaded"
puts $report "limit: slack at least $min_slack ps\n"

# slack by corner
foreach {corner side check} {ss max setup ss min hold ff min hold ff max setup} {
  set worst [sta::worst_slack -corner $corner -$side]
  set total [sta::total_negative_slack -corner $corner -$side]
  if {$worst > 1e6} {
    fail "$mode $corner $check: no constrained path"
  }
  set line [format "%s %s %s: worst %.1f ps, total negative %.1f ps" $mode $corner $check $worst $total]
  # setup at FF is shown for reference, since setup is signed off at SS alone
  if {$corner eq "ff" && $side eq "max"} {
    append line " (reference)"
  } elseif {$worst < $min_slack} {
    append line " FAIL"
    lappend failures [format "%s %s %s worst slack %.1f ps, under %.1f ps" $mode $corner $check $worst $min_slack]
  }
  puts $report $line
  puts "flat: $line ($label)"
}

# paths across the slice ports, which neither level's own timing sees whole
set boundary [get_pins -of_objects [get_cells $slices]]
foreach {corner side check} {ss max setup ff min hold} {
  set paths [find_timing_paths -path_delay $side -corner $corner -through $boundary -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend failures "no path through the slice ports at $corner $check"
    continue
  }
  set path [lindex $paths 0]
  set line [format "%s %s %s across slice ports: worst %.1f ps, %s -> %s" $mode $corner $check \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  puts $report $line
  puts "flat: $line"
}
close $report

# worst slack through each group of slice ports, to compare with the top timed on the slice's models
if {[info exists ::env(BOUNDARY)]} {
  set table [open $::env(BOUNDARY) w]
  puts $table "# $::env(TOP) flat, mode $mode, $label, $clocks"
  set groups [dict create]
  foreach pin [get_pins -of_objects [get_cells $slices]] {
    set port [regsub {^.*/} [get_full_name $pin] {}]
    set prefix [regsub {_.*|\[.*} $port {}]
    if {$prefix ne "clk"} {
      dict lappend groups "$prefix [get_property $pin direction]" $pin
    }
  }
  foreach {corner side check} {ss max setup ff min hold} {
    foreach group [lsort [dict keys $groups]] {
      set paths [find_timing_paths -path_delay $side -corner $corner -through [dict get $groups $group] -group_path_count 1]
      set slacks [lmap path $paths {sta::time_sta_ui [$path slack]}]
      set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
      puts $table "$corner $check $group $worst"
    }
  }
  close $table
}

report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} >> $::env(REPORT)
report_checks -path_delay min -corner ss -group_path_count 3 >> $::env(REPORT)
report_checks -path_delay min -corner ff -group_path_count 5 >> $::env(REPORT)
report_checks -path_delay max -corner ss -through $boundary -group_path_count 3 >> $::env(REPORT)

# clock arrival at every sink of clk, for the insertion and skew check
# A clock gate is a node of the tree, not a sink, so cells that drive a clock are passed by. Registers
# that no clock reaches, such as those behind a gate that the timer holds closed, are counted.
if {[info exists ::env(SINKS)]} {
  if {!$clock_tree} {
    set_propagated_clock [all_clocks]
  }
  set clocked [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_full_name $clock] -clock_pins] {
      dict set clocked [get_full_name $pin] 1
    }
  }
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  set sinks [open $::env(SINKS) w]
  puts $sinks "# $::env(TOP) flat, $label, [expr {$clock_tree ? {clock tree} : {no clock tree}}]"
  puts $sinks "# unclocked registers: [llength $unclocked] [lrange $unclocked 0 2]"
  puts $sinks "# pin cell early_ss late_ss early_ff late_ff"
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [$pin instance]
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set times {}
    foreach corner {ss ff} {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no rising arrival of clk at [get_full_name $pin] at $corner"
      }
      lappend times $early $late
    }
    puts $sinks "[get_full_name $pin] [get_property $cell ref_name] [join $times { }]"
    incr count
  }
  close $sinks
  puts "flat: $count sinks of clk written to $::env(SINKS)"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "flat: FAIL $failure"
  }
  exit 1
}
puts "flat: PASS $mode ($label, $clocks)"
