source flow/open.tcl
open_stage
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row [expr {round($row_height * $units)}]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
hold_spare_flops 0

proc microns {value} {
  return [expr {double($value) / $::units}]
}

# A cell inside a unit region joins that region's group, or legalization would move it out.
proc join_region {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        return
      }
    }
  }
}

# a new cell at a place in microns
proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units / $::row) * $::row}]
  $inst setPlacementStatus PLACED
  join_region $inst
  return $inst
}

# A delay cell ahead of one pin is placed beside that pin. Beside the driver, a small delay cell drove
# the wire up to the band's root and added twice the delay expected of it.
proc add_delay {pin name {cell ""}} {
  if {$cell eq ""} {
    set cell $::delay_buffer
  }
  lassign [$pin getAvgXY] found x y
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net]
  join_region [[ord::get_db_block] findInst [get_full_name $inst]]
}

# a buffer from one net to a new one
proc add_buffer {master name x y input} {
  set inst [add_cell $master $name $x $y]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# arrival of the rising clock at a pin, midway between early and late, in ps
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

# memory gates beside the memory clock pins
set gated_memories [memory_gates]
set memory_pins {}
foreach gate $gated_memories {
  lassign $gate inst pin
  place_beside_pin $inst $pin $memory_gate_offset
  join_region $inst
  lappend memory_pins $pin
}
detailed_placement

# slice pins off the net until the trunk is built
set slice_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $slice_block} {
    lappend slice_pins $iterm
  }
}
foreach iterm $slice_pins {
  $iterm disconnect
}

# trunk along the band's south edge
# The trunk runs west from the clk pin just above the slices, a buffer every trunk step. Each slice pin
# and the band's root tap the trunk net that passes them.
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set trunk_y [microns $pin_y]
set die_x [microns [[$block getDieArea] xMax]]
set die_y [microns [[$block getDieArea] yMax]]
set west [microns [tcl::mathfunc::min {*}[lmap iterm $slice_pins {lindex [$iterm getAvgXY] 1}]]]
set trunk [odb::dbNet_create $block clock_trunk_0]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
set net $clock_net
set segments {}
set index 0
for {set x [expr {$die_x - 2.0}]} {$x > $west - $trunk_step} {set x [expr {$x - $trunk_step}]} {
  set net [add_buffer $trunk_buffer clock_trunk_$index [expr {max($x, $west)}] $trunk_y $net]
  lappend segments [list [expr {max($x, $west)}] $net]
  incr index
}
proc trunk_net {segments x} {
  set found [lindex $segments 0 1]
  foreach segment $segments {
    lassign $segment start net
    if {$start >= $x - 1e-3} {
      set found $net
    }
  }
  return $found
}

# band tree root in the middle of the band
set band_x [expr {$die_x / 2}]
set band_y [expr {($trunk_y + $die_y) / 2}]
set band_feed [add_buffer $tap_buffer clock_band_feed $band_x $trunk_y [trunk_net $segments $band_x]]
set band_input [add_buffer $tap_buffer clock_band $band_x $band_y $band_feed]
foreach iterm [$trunk getITerms] {
  $iterm disconnect
  $iterm connect $band_input
}
odb::dbNet_destroy $trunk

# a tap from the trunk to each slice pin
set branches {}
foreach iterm $slice_pins {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set net [add_buffer $tap_buffer clock_${name}_tap [microns $x] $trunk_y [trunk_net $segments [microns $x]]]
  $iterm connect $net
  dict set branches $name $net
  puts [format "clock: %s tapped at %.1f um" $name [microns $x]]
}
detailed_placement

# The clock gates take branches of their own from the band's feed, so their trees can be balanced
# against the band's. Fed from a leaf of the band's tree, they clocked their registers 380 ps late.
# The gates of the memories and those of registers take separate branches, because a memory's pin
# follows its gate by the gate's delay alone and the registers by a tree as well.
set memory_gate_pins {}
foreach gate $gated_memories {
  lappend memory_gate_pins [[lindex $gate 0] findITerm CLK]
}
set gates {}
foreach iterm [$band_input getITerms] {
  if {[string match $clock_gate_cells [[[$iterm getInst] getMaster] getName]] && $iterm ni $memory_gate_pins} {
    lappend gates $iterm
  }
}
set branches [list clock_gates $gates clock_memory_gates $memory_gate_pins]
set gate_inputs [dict create]
set offset 2
foreach {name pins} $branches {
  if {![llength $pins]} {
    continue
  }
  set input [add_buffer $tap_buffer $name $band_x [expr {$band_y - $offset * $row_height}] $band_feed]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $input
  }
  dict set gate_inputs $name $input
  incr offset 2
}

# samples of the registers on each branch, for their mean arrival
proc registers_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match $::clock_gate_cells [[[$iterm getInst] getMaster] getName]]} {
      lappend found [[$iterm getInst] getName]/CLK
    }
  }
  return $found
}
proc sample {pins count} {
  set step [expr {max(1, [llength $pins] / $count)}]
  set picked {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend picked [lindex $pins $index]
  }
  return $picked
}
set groups [dict create clock_band [sample [registers_of $band_input] $balance_sample]]
set tree_nets [list [$band_input getName]]
# Each register gate is balanced on its own, since a gate with a few registers has a shallow tree
# and clocked them up to 67 ps ahead of the port registers' mean when all gates shared one delay.
set gate_groups [dict create]
foreach iterm $gates {
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  set registers [registers_of $gated]
  if {[llength $registers]} {
    dict set gate_groups $iterm [sample $registers $balance_sample]
  }
  lappend tree_nets [$gated getName]
}
if {[llength $memory_pins]} {
  dict set groups clock_memory_gates [lmap iterm $memory_pins {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
dict for {name input} $gate_inputs {
  lappend tree_nets [$input getName]
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
hold_spare_flops 1

# The tree builder keeps its buffers out of the unit regions, which left the AXI strip's registers
# behind the swap buffers, 35 um from their leaf buffer. A tree buffer whose loads lie in a region
# joins that region at their centre.
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $inst setLocation $x [expr {$y / $row * $row}]
        $group addInst $inst
      }
    }
  }
}
global_connect
detailed_placement

# A slice's latest sink is to be clocked at the band's mean arrival, since the insertion limit binds at
# the slices' latest memories. Balanced by the midpoint of their own tree, the slices' memories came
# 22 ps after the band's latest register and 10 ps over the limit. Their own tree's delay to the latest
# sink is read from the slice's slow model at a 20 ps edge.
set model [lsearch -inline -glob $::env(LIBERTY_SS) *${slice_block}_ss.lib]
set file [open $model]
set text [read $file]
close $file
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"} $text -> values
set internal [lindex [split $values ,] 3]
puts [format "clock: slice tree %.1f ps at ss to its latest sink" $internal]

# Every branch is brought to the latest one by delay cells at its root: the band, the clock gates and
# each slice pin, which counts with the slice's own tree.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival [get_pins $pin] $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}
# Each round gives one cell to every branch whose gap still holds a whole cell, at the delay that a
# cell gave it last, so that no branch passes the latest one.
set delays 0
set steps [dict create]
set before [dict create]
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set times [dict create]
  dict for {root pins} $groups {
    dict set times [[$block findInst $root] findITerm A] [mean_arrival $pins ss]
  }
  foreach iterm $slice_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict set times $iterm [expr {[arrival $pin ss] + $internal}]
  }
  dict for {iterm pins} $gate_groups {
    dict set times $iterm [mean_arrival $pins ss]
  }
  dict for {iterm time} $before {
    dict set steps $iterm [expr {max(1.0, [dict get $times $iterm] - $time)}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $times]]
  set before [dict create]
  dict for {iterm time} $times {
    set step [expr {[dict exists $steps $iterm] ? [dict get $steps $iterm] : $delay_step}]
    if {$latest - $time >= max($balance_tolerance, $step)} {
      set cell [expr {[[[$iterm getInst] getMaster] isBlock] ? $slice_delay_buffer : $delay_buffer}]
      add_delay $iterm clock_delay_$delays $cell
      incr delays
      dict set before $iterm $time
    }
  }
  if {![dict size $before]} {
    break
  }
}
dict for {iterm time} $times {
  puts [format "clock: %s/%s at %.1f ps ss" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $time]
}

# root delay
# The neighbours on the clock root are balanced to 600 ps at SS, later than the registers here, and the
# port budgets lose the difference. Delay cells ahead of the trunk move every branch later together,
# up to what the insertion limit leaves at the slices' latest memories.
set root_pin [[$block findInst clock_trunk_0] findITerm A]
for {set cell 0} {$cell < $clock_root_delays} {incr cell} {
  add_delay $root_pin clock_root_delay_$cell
}
detailed_placement
estimate_parasitics -placement
puts [format "clock: %d delay cells, registers at %.1f ps" $delays $latest]
foreach iterm $slice_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "clock: %s pin at %.1f ps ss, %.1f ps ff" [get_full_name $pin] [arrival $pin ss] [arrival $pin ff]]
}
foreach iterm $memory_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "clock: %s at %.1f ps ss, %.1f ps ff" [get_full_name $pin] [arrival $pin ss] [arrival $pin ff]]
}
report_clock_latency -corner ss
report_clock_latency -corner ff
save_stage
