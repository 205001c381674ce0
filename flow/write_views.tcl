source flow/open.tcl
set view $::env(VIEW)
set name $::env(LEVEL)
set folder $::env(VIEWS)
set ::clock_tree_built 1

# Timing models are written one corner a session, from the SDC without the clock port's driver. With
# several corners loaded every model would get the slow clock to output, and the driver would be
# counted into every arc.
if {$view in {ss tt ff}} {
  set ::timing_views 1
  open_stage [list $view]
  extract_routed
  read_sdc_with_tree
  write_timing_model -library_name ${name}_$view -cell_name $name $folder/${name}_$view.lib

  if {$view eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $folder/$name.lef
    write_verilog $folder/$name.v
    extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
    write_spef $folder/$name.spef
  }
} else {
  if {$view eq "shift"} {
    set ::env(SDC) $::env(SDC_SHIFT)
  }
  open_stage {ss ff}
  extract_routed
  read_sdc_with_tree
  write_sdc $folder/$name.$view.sdc
}
