source flow/open.tcl
open_stage
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# memory gates beside the memory clock pins
foreach gate [memory_gates] {
  place_beside_pin {*}$gate $memory_gate_offset
}
detailed_placement
foreach gate [memory_gates] {
  lassign $gate inst pin
  lassign [$pin getAvgXY] found x y
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  puts [format "clock: %s %.1f um from %s" [$inst getName] \
    [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($units)}] [[$pin getInst] getName]]
}

# tree through the gates
hold_spare_flops 0
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
hold_spare_flops 1
detailed_placement

estimate_parasitics -placement
report_clock_sinks {ss ff}
report_clock_latency -corner ss
report_clock_latency -corner ff
save_stage
