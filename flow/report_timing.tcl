source flow/open.tcl
if {$::env(MODE) eq "shift"} {
  set ::env(SDC) $::env(SDC_SHIFT)
}
open_stage
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "$::env(LEVEL) at placement, mode $::env(MODE), ideal clocks, estimated wires"
foreach {corner side} {ss max ff min} {
  set worst [sta::worst_slack -corner $corner -$side]
  set total [sta::total_negative_slack -corner $corner -$side]
  puts $report [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
  puts [format "timing: %s %s %s worst %.1f ps total %.1f ps" $::env(MODE) $corner $side $worst $total]
}

# the worst setup endpoints with their logic depth, for the RTL
puts $report "\nworst setup endpoints at ss: slack, cells on the path, start, end"
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [$path points] {
    set inst [[$point pin] instance]
    if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  puts $report [format "%8.1f %3d  %s -> %s" [sta::time_sta_ui [$path slack]] [expr {[llength $cells] - 1}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

# the clock gates' enable pins, whose setup is to the gate's own clock pin
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
    lappend enables [get_pins [$inst getName]/ENA]
  }
}
puts $report "\nclock gate enables: [llength $enables] pins"
foreach {corner side} {ss max ff min} {
  if {![llength $enables]} {
    break
  }
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -to $enables -group_path_count 1] 0]
  set line [format "%s %s: worst slack %.1f ps at %s from %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path endpoint]] [get_full_name [$path startpoint]]]
  puts $report $line
  puts "timing: gates $::env(MODE) $line"
}
close $report

report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} >> $::env(REPORT)
report_checks -path_delay min -corner ff -group_path_count 5 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
