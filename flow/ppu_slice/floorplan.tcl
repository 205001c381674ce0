source flow/open.tcl

read_corners {ss ff}
foreach lef $::env(LEF) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $::env(KIT)/setRC.tcl

# core size
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The memories set the width, and the released outline the height.
set macro_width 16.72
set macro_height 42.0
set core_width [expr {4 * $macro_width + 2 * $macro_channel}]
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
set rule_height [expr {($cell_area * $cell_growth / $target_utilization + $macro_area) / $core_width}]
set rule_height [expr {ceil($rule_height / $row_height) * $row_height}]
set core_height [expr {$core_rows * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.3f um by the 53%% rule)" \
  $cell_area $macro_area $core_width $core_height $rule_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $::env(KIT)/openRoad/make_tracks.tcl

# counter memories
# The eight memories form one block of two rows of four at the south end, away from the pins. Each
# sub-bank is a pair of columns whose pins face a channel between them: the low halves in MY on the
# west of the channel, the high halves in R0 on its east. Pair 0 of each sub-bank takes the north
# row, next to the logic, one row above the south row.
set channel [expr {($core_width - 4 * $macro_width) / 2}]
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $counter_macro} {
    continue
  }
  if {[string match $west_group $name]} {
    set group_x 0.0
  } elseif {[string match $east_group $name]} {
    set group_x [expr {2 * $macro_width + $channel}]
  } else {
    error "floorplan: $name is in no sub-bank"
  }
  if {[string match $low_column $name]} {
    set orientation MY
    set x $group_x
  } else {
    set orientation R0
    set x [expr {$group_x + $macro_width + $channel}]
  }
  set y [expr {[string match $near_row $name] ? $macro_height + $macro_gap : 0.0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $name
}
if {[llength $placed] != 8} {
  error "floorplan: [llength $placed] counter memories placed, 8 expected"
}

# pins
# Every port is on the north edge, in one stretch per interface, west to east.
set ports [llength [$block getBTerms]]
set left 0.0
foreach {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set right [expr {min($core_width, $left + $core_width * [llength $names] / $ports)}]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $pin_edge $left $right]
  set left $right
}

# taps and keep-outs
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/$::env(LEVEL)/grid.tcl

# Integration keeps the pins of the released abstract, which the build writes from that release's own
# floorplan (RELEASED_PINS). Without them the pins are placed by the groups above.
if {[info exists ::env(RELEASED_PINS)] && $::env(RELEASED_PINS) ne ""} {
  source $::env(RELEASED_PINS)
} else {
  place_pins -hor_layers $pin_cross_layer -ver_layers $pin_layer -min_distance $pin_spacing -min_distance_in_tracks
}
save_stage
