source flow/open.tcl
open_stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

global_placement -density $place_density -timing_driven -routability_driven

save_stage
