source flow/open.tcl
open_stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# a buffer at every port, then electrical and setup repair
# Sign-off wants a cell between every port and its logic, and setup repair removed the buffer of a
# port whose load sat beside the pin. Held by dont_touch, the buffers kept the smallest size that
# buffer_ports takes, a delay cell, and rst_n lost 21 ps through it. Repair may now size them but
# never take them out.
set_opt_config -keep_port_buffers 1
buffer_ports
set block [ord::get_db_block]
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# every signal port on a buffer
# scan_en is held in both modes, so it needs none.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {![string match {BUF*} $master] && ![string match {HB*} $master] && ![string match {TIE*} $master] \
      && ![[[$iterm getInst] getMaster] isBlock]} {
      puts "place: port [$bterm getName] meets $master"
    }
  }
}

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    incr cells
  }
}
set units [$block getDbUnitsPerMicron]
puts [format "place: %d cells, %.1f um2" $cells [expr {$cell_area / $units / $units}]]

save_stage
