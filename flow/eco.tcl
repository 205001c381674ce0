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

# Setup misses that this repair leaves at the port registers are taken on by further rounds on the
# extracted wires, each routed and extracted again (ROUTED_ROUNDS).
if {[sta::worst_slack -corner ss -max] < $eco_setup_margin && [info exists ::env(ROUTED_ROUNDS)]} {
  source $::env(ROUTED_ROUNDS)
  extract_routed
  read_sdc_with_tree
  report_stage rounds
}

# Hold buffers that the repair before routing put on the port paths can outlast their need once the
# wires are extracted. On each late path the one whose hold slack keeps the margin without it, with
# hold_trim for its own delay at FF, is taken out, and only one on a path in a pass, so that no two
# removals add up on one hold path. Their nets are then routed again and timed, and the next pass
# starts from there.
for {set pass 1} {$pass <= $trim_passes} {incr pass} {
  set trimmed {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $eco_setup_margin] {
    set best ""
    set best_slack [expr {$eco_hold_margin + $hold_trim}]
    set taken 0
    foreach point [$path points] {
      set inst [[$point pin] instance]
      if {$inst eq "NULL" || ![string match hold* [get_name $inst]]} {
        continue
      }
      if {[get_name $inst] in $trimmed} {
        set taken 1
      }
      set slack [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_min]
      if {$slack >= $best_slack} {
        set best [get_name $inst]
        set best_slack $slack
      }
    }
    if {!$taken && $best ne ""} {
      lappend trimmed $best
    }
  }
  puts "eco: pass $pass, [llength $trimmed] hold buffers on late paths taken out"
  if {![llength $trimmed]} {
    break
  }
  global_route -start_incremental
  remove_buffers [get_cells $trimmed]
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  detailed_route -check_only -output_drc $::env(REPORTS)/eco_drc.rpt
  set report [open $::env(REPORTS)/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "route: $markers markers after the hold buffers left"
  extract_routed
  read_sdc_with_tree
  report_stage trimmed
}
save_stage
