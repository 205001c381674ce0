source flow/open.tcl
set ::clock_tree_built 1
open_stage {ss ff} 1
set_opt_config -keep_port_buffers 1
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -verbose -congestion_report_file $::env(REPORTS)/congestion.rpt
estimate_parasitics -global_routing
read_sdc_with_tree
estimate_parasitics -global_routing
report_stage route

# Timing is repaired on the global routes, which are then routed again where cells changed. Slew and
# load were repaired before the tree; a second repair_design here buffered 28,000 nets of the top
# against crosstalk, which no limit asks for, and overflowed the channel between the slices.
global_route -start_incremental
repair_timing -setup
add_shift_mode
estimate_parasitics -global_routing
read_sdc_with_tree
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt

estimate_parasitics -global_routing
report_stage repair
report_clock_latency -corner ss
report_clock_latency -corner ff

repair_antennas
check_antennas
save_stage
