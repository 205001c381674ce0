source flow/open.tcl
open_stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

global_placement -density $place_density -timing_driven -routability_driven

# Spare islands join after global placement, so that they take no part in it. Detailed placement
# legalizes them with the rest.
source flow/spares.tcl

save_stage
