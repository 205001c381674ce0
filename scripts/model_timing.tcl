set_thread_count $::env(THREADS)
set corner $::env(CORNER)

proc fail {message} {
  puts "model: FAIL $message"
  exit 1
}

# one corner a session, as the top's sign-off reads the slice's models
foreach file $::env(LIBERTY) {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  read_liberty $file
}
if {![file exists $::env(TOP_NETLIST)] || ![file exists $::env(TOP_PARASITICS)]} {
  fail "the top's netlist or parasitics at $corner are missing"
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
read_spef $::env(TOP_PARASITICS)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set slices [get_cells -filter "ref_name == $::env(SLICE)" *]
if {[llength $slices] != $::env(SLICE_COUNT)} {
  fail "[llength $slices] instances of $::env(SLICE), expected $::env(SLICE_COUNT)"
}

# slice ports by group and direction
set groups [dict create]
foreach pin [get_pins -of_objects $slices] {
  set port [regsub {^.*/} [get_full_name $pin] {}]
  set prefix [regsub {_.*|\[.*} $port {}]
  if {$prefix ne "clk"} {
    dict lappend groups "$prefix [get_property $pin direction]" $pin
  }
}

# An input of the model ends the top's path with its own check, so inputs are paths to the pins.
set side [expr {$corner eq "ff" ? "min" : "max"}]
set check [expr {$corner eq "ff" ? "hold" : "setup"}]
set table [open $::env(BOUNDARY) w]
puts $table "# $::env(TOP) on the $::env(SLICE) models at $corner, extracted parasitics, propagated clocks"
foreach group [lsort [dict keys $groups]] {
  set pins [dict get $groups $group]
  if {[lindex $group 1] eq "input"} {
    set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
  }
  set slacks [lmap path $paths {sta::time_sta_ui [$path slack]}]
  set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
  puts $table "$corner $check $group $worst"
  puts "model: $corner $check $group $worst"
}
close $table
