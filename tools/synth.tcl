proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting THREADS]

# libraries, slow corner
# The first file sets the units, so the LVT standard cells come first and the memories and blocks last.
read_liberty {*}[setting SYNTH_LIBERTY]
read_lef {*}[setting SYNTH_LEF]
flow_source [setting SYNTH_RC]

# flops map to DFFHQN, whose scan twin is SDFH
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# registers stay as written, for the sign-off rtl check and eqcheck
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top [setting SYNTH_TOP] -ignore_assertions]
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach module $::env(SYNTH_BLACKBOX) {
    lappend read_options -blackbox $module
  }
}

# module borders for the cells by unit
# The grouped run optimises across the borders like the flat run and only then assigns each cell to a
# module. Its cells are therefore those of the flat run.
if {[info exists ::env(SYNTH_BOUNDARIES)]} {
  switch -- $::env(SYNTH_BOUNDARIES) {
    flat {}
    grouped { set_keep_hierarchy -all -across }
    strict { set_keep_hierarchy -all -ports }
    default { error "synth.tcl: SYNTH_BOUNDARIES is flat, grouped or strict" }
  }
}
read_rtl {*}$read_options {*}[setting SYNTH_RTL]

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT] -stages $out/stages

report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage -flat > $out/cells.rpt
write_register_record $out/registers.tsv
write_netlist [setting SYNTH_NETLIST]
