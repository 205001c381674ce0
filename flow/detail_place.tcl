source flow/open.tcl
open_stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# a buffer at every port, then electrical and setup repair
buffer_ports

# Sign-off wants a cell between every port and its logic, and setup repair removed the buffer of a
# port whose load sat beside the pin, so the port buffers are kept out of repair.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      $inst setDoNotTouch 1
    }
  }
}
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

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
