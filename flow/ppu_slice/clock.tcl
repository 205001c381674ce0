source flow/open.tcl
open_stage
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# memories off the tree
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Each memory gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer, so it is clocked at the depth of the registers around it.
set leaf_buffers {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaf_buffers [list $driver {*}[$driver getLocation]]
  }
}
set units [$block getDbUnitsPerMicron]
set index 0
foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaf_buffers {
    lassign $leaf buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set name memory_clock_$index
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set inst [$iterm getInst]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {$x + round($memory_buffer_offset * $units)}]
  } else {
    set x [expr {$x - round($memory_buffer_offset * $units) - [[$best getMaster] getWidth]}]
  }
  $buffer setLocation $x [expr {$y - $y % round($row_height * $units)}]
  $buffer setPlacementStatus PLACED
  incr index
  puts "clock: [$inst getName] on $name, fed like [$best getName]"
}
global_connect
detailed_placement

estimate_parasitics -placement
report_clock_latency -corner ss
report_clock_latency -corner ff
save_stage
