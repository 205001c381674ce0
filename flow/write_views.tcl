source flow/open.tcl
source flow/abstract.tcl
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
  set model $folder/${name}_$view.lib
  write_timing_model -library_name ${name}_$view -cell_name $name $model

  # memories with a typical view only
  set typical_only {}
  set pins {}
  foreach master $::env(TYPICAL_ONLY) {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {[llength $cells]} {
      lappend typical_only "[llength $cells] instances of $master"
      lappend pins {*}[get_pins -of_objects $cells]
    }
  }
  if {$view eq "tt" || [llength $typical_only] == 0} {
    set note "Not an estimate: every cell inside has a view at this corner."
  } else {
    set crossing [llength [find_timing_paths -from [all_inputs] -to $pins -group_path_count 1000 -unconstrained]]
    incr crossing [llength [find_timing_paths -from $pins -to [all_outputs] -group_path_count 1000 -unconstrained]]
    set note "Estimate: [join $typical_only {, }] have a typical view only and are timed from it with a 10% derate."
    if {$crossing == 0} {
      append note " No port path passes through them, so only the minimum period and the clock tree arcs can rest on them."
    } else {
      append note " $crossing port paths pass through them."
    }
  }

  # note in the library header
  set file [open $model]
  set text [read $file]
  close $file
  if {![regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]} {
    regsub {(library \([^)]*\) \{\n)} $text "\\1  comment : \"$note\";\n" text
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file
  puts "views: $model: $note"

  if {$view eq "ss"} {
    write_abstract $folder/$name.lef
    write_verilog $folder/$name.v
  }

  # The kit's extraction rules hold a single model, so the three corners get the same resistance and
  # capacitance. Each is still written under its corner's name, as the timing of that corner reads it.
  extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
  write_spef $folder/${name}_$view.spef
} else {
  if {$view eq "shift"} {
    set ::env(SDC) $::env(SDC_SHIFT)
  }
  open_stage {ss ff}
  extract_routed
  read_sdc_with_tree
  write_sdc $folder/$name.$view.sdc
}
