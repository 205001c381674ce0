# The layout tool's own repair on extracted wires, after the ECO's repair: rounds of setup and hold
# repair, each routed and extracted again, a round kept only where it gained. With -all_gains a narrow
# miss at the end also moves the clocks of its late registers.
repair_routed_timing -all_gains -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $::env(KIT)/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
