source flow/open.tcl
open_stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Registers that switch in every cycle and crowd a corner far from the supply straps are padded, so
# that their current spreads over more of the rails.
if {[llength $spread_registers]} {
  set_placement_padding -instances [get_cells $spread_registers] -left $spread_padding -right $spread_padding
}
global_placement -density $place_density -timing_driven -routability_driven

# Spare islands join after global placement, so that they take no part in it. Detailed placement
# legalizes them with the rest.
source flow/spares.tcl

save_stage
