source flow/open.tcl
set ::clock_tree_built 1
open_stage {ss ff} 1

filler_placement $filler_cells
global_connect
check_placement

add_shift_mode
extract_routed
read_sdc_with_tree
report_stage final

# gating checks at the clock gates' enable pins, in both modes
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
    lappend enables [get_pins [$inst getName]/ENA]
  }
}
if {[llength $enables]} {
  foreach {mode scene} {func ss func ff shift ss_shift shift ff_shift} {
    set_mode $mode
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -scene $scene -path_delay $side -to $enables -group_path_count 1]
      if {![llength $paths]} {
        puts "timing: gates $scene $check no path to [llength $enables] enable pins"
        continue
      }
      set path [lindex $paths 0]
      puts [format "timing: gates %s %s worst %.1f ps at %s, %d enable pins" $scene $check \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path endpoint]] [llength $enables]]
    }
  }
  set_mode func
}
report_clock_latency -corner ss
report_clock_latency -corner ff
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
set cell_area 0.0
set cells 0
set low_threshold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr low_threshold
  }
}
set units [$block getDbUnitsPerMicron]
puts [format "final: %d cells, %.1f um2, %.1f%% SLVT" $cells [expr {$cell_area / $units / $units}] \
  [expr {100.0 * $low_threshold / $cells}]]

write_verilog $::env(NETLIST_OUT)
save_stage
