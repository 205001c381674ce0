source flow/open.tcl
open_stage {ss ff} 1
set_opt_config -keep_port_buffers 1
estimate_parasitics -placement
read_sdc_with_tree
estimate_parasitics -placement
report_stage clock

# setup at the slow corner, then hold at both
repair_design
repair_timing -setup
add_shift_mode
estimate_parasitics -placement
read_sdc_with_tree
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage repair
report_clock_latency -corner ss
report_clock_latency -corner ff
save_stage
