source flow/open.tcl

# placed databases are timed with ideal clocks and estimated wires, routed ones extracted behind the tree
if {$::env(STAGE) eq "6_place"} {
  open_stage
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  open_stage
  extract_routed
  read_sdc_with_tree
}

# classes of the top, first match wins
set classes(ppu) {
  scan {^scan_} {}
  scan {} {(^scan_out|/SI$)}
  ready_inputs {^(lnk_[a-d]_rsp_ready|lnk_[a-d]_req_valid|axi_wready|axi_arready|axi_awready)$} {}
  core_reset {^u_core_reset\.} {}
  gate_enables {} {/ENA$}
  lookup_window {^(u_regs\.cfg_window|u_table\.g_link\[[0-9]\]\.u_link\.port_)} {^u_table\.g_bank}
  slice_outputs {^u_slice[0-3]/} {}
  slice_inputs {} {^u_slice[0-3]/}
  copy {^u_swap\.u_copy\.} {}
  copy {} {^u_swap\.u_copy\.}
  input_ports {^[a-z_]+(\[[0-9]+\])?$} {}
  output_ports {} {^[a-z_]+(\[[0-9]+\])?$}
  other {} {}
}

# classes of the slice
set classes(ppu_slice) {
  scan {^scan_} {}
  scan {} {(^scan_out|/SI$)}
  reset {^rst_n$} {}
  gate_enables {} {/ENA$}
  input_ports {^[a-z_]+(\[[0-9]+\])?$} {}
  output_ports {} {^[a-z_]+(\[[0-9]+\])?$}
  counter_loop {} {^u_counters\.}
  candidate_insert {} {^u_list\.}
  epoch_clear {} {^u_epoch_valid\.}
  samples {} {^u_input\.}
  other {} {}
}

proc class_of {start end} {
  foreach {class from to} $::classes($::env(LEVEL)) {
    if {($from eq "" || [regexp $from $start]) && ($to eq "" || [regexp $to $end])} {
      return $class
    }
  }
}

# every endpoint, worst path each
set margin $::env(CLASS_MARGIN)
set paths [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1e6 -sort_by_slack]
array set failing {}
array set near {}
array set count {}
array set worst {}
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  set class [class_of [regsub {/[A-Z]+$} $start ""] $end]
  set slack [sta::time_sta_ui [$path slack]]
  if {$slack < 0} {
    incr failing($class)
  }
  if {$slack < $margin} {
    incr near($class)
  }
  incr count($class)
  if {![info exists worst($class)]} {
    set worst($class) [list $slack $start $end]
  }
}

set report [open $::env(REPORT) w]
puts $report "$::env(LEVEL) $::env(STAGE), setup at ss, endpoints by class, failing and within $margin ps"
puts $report [format "%-18s %9s %8s %8s %9s  %s" class endpoints failing within worst "start -> end"]
foreach {class from to} $classes($::env(LEVEL)) {
  if {[info exists seen($class)]} {
    continue
  }
  set seen($class) 1
  if {![info exists worst($class)]} {
    puts $report [format "%-18s %9d %8d %8d %9s" $class 0 0 0 -]
    puts "classes: $class no endpoint"
    continue
  }
  lassign $worst($class) slack start end
  set fails [expr {[info exists failing($class)] ? $failing($class) : 0}]
  set close [expr {[info exists near($class)] ? $near($class) : 0}]
  puts $report [format "%-18s %9d %8d %8d %9.1f  %s -> %s" $class $count($class) $fails $close $slack $start $end]
  puts [format "classes: %s %d endpoints, %d failing, %d within %s ps, worst %.1f ps at %s" $class $count($class) \
    $fails $close $margin $slack $end]
}
puts $report ""
close $report

# the worst path of each class in full
foreach class [array names worst] {
  lassign $worst($class) slack start end
  set log [open $::env(REPORT) a]
  puts $log "\nclass $class"
  close $log
  set object [get_pins -quiet $end]
  if {![llength $object]} {
    set object [get_ports $end]
  }
  report_checks -path_delay max -corner ss -to $object -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
}
