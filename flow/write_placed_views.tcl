source flow/open.tcl
source flow/abstract.tcl
set view $::env(VIEW)
set name $::env(LEVEL)
set folder $::env(VIEWS)

# A placed block has neither tree nor wires, so these views come from ideal clocks and the placement
# estimate. They let CI take the top to placement without routing the slice, and serve nothing else.
set ::timing_views 1
open_stage [list $view]
estimate_parasitics -placement
write_timing_model -library_name ${name}_$view -cell_name $name $folder/${name}_$view.lib

if {$view eq "ss"} {
  write_abstract $folder/$name.lef
}
