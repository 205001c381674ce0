source flow/open.tcl
set ::clock_tree_built 1
open_stage

detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# antennas left by the router
if {[check_antennas -report_file $::env(REPORTS)/antenna.rpt] > 0} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
}
detailed_route -check_only -output_drc $::env(REPORTS)/route_drc.rpt
set report [open $::env(REPORTS)/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $markers markers, [check_antennas] antenna violations"

extract_routed
read_sdc_with_tree
report_stage route
save_stage
