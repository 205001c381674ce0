source flow/open.tcl
set corner $::env(CORNER)
set ::timing_views 1
open_stage [list $corner]
estimate_parasitics -placement

write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $::env(VIEWS)/$::env(LEVEL)_$corner.lib

# The abstract blocks every layer that the block uses, so the top crosses it above its top layer only.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(LEVEL).lef
}
