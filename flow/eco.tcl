source flow/open.tcl
set ::clock_tree_built 1
open_stage
set_opt_config -keep_port_buffers 1
extract_routed
read_sdc_with_tree
report_stage routed

# The last misses are repaired on the routed database. Changed cells are legalized and only their
# nets are routed again.
# Hold under the ECO margin counts as a miss too, because flat timing of the top reads hold inside
# a slice a few ps worse than the slice alone. The top's setup margin covers sign-off's extraction,
# whose worst setup slack on the top was 14 ps below this stage's (run 42).
set misses 0
foreach {corner side margin} [list ss max $eco_setup_margin ss min $eco_hold_margin ff min $eco_hold_margin] {
  if {[sta::worst_slack -corner $corner -$side] < $margin} {
    incr misses
  }
}

# scan_en is held by case analysis in both modes, which hides its tree's slew from the repair, while
# sign-off reads it (0.364 ns at the top's SE pins against 0.32). The tree is judged and repaired with
# the hold lifted, and the constraints are read again before timing repair.
unset_case_analysis [get_ports scan_en]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $misses corners with a timing miss, $limits slew and load violations"

# Slew and load are repaired first. The layout tool's settings for this repair keep it to the limits,
# because its own buffering against crosstalk took thousands of cells here that did not route cleanly.
if {$misses || $limits} {
  global_route -start_incremental
  if {[info exists ::env(ROUTED_REPAIR_SETTINGS)]} {
    source $::env(ROUTED_REPAIR_SETTINGS)
  }
  repair_design
  read_sdc_with_tree
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

  # markers the first pass left
  detailed_route -check_only -output_drc $::env(REPORTS)/eco_drc.rpt
  set report [open $::env(REPORTS)/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  if {$markers} {
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -verbose 1
    detailed_route -check_only -output_drc $::env(REPORTS)/eco_drc.rpt
    set report [open $::env(REPORTS)/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  puts "route: $markers markers after the repair"
  extract_routed
  read_sdc_with_tree
  report_stage eco
}
save_stage
