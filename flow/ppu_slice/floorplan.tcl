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
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {($cell_area * $cell_growth / $target_utilization + $macro_area) / $core_height}]
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

# The pin placer takes no slot beside a macro, so a margin without rows keeps the west group off the pin edge.
set die_width [expr {$pin_margin + $core_width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $core_height] \
  -core_area [list $pin_margin 0 $die_width $core_height]
source $::env(KIT)/openRoad/make_tracks.tcl

# counter memories
# Each sub-bank is two columns of two, flush with the north and south edges. Both columns of a group
# face east in the west group and west in the east group, so the inner column faces the central
# logic and the outer column faces the channel between them.
set macro_width 16.72
set macro_height 42.0
foreach {group pattern} [list west $west_group east $east_group] {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $counter_macro || ![string match $pattern $name]} {
      continue
    }
    set column [expr {[string match $inner_column $name] ? "inner" : "outer"}]
    set row [expr {[string match $north_row $name] ? "north" : "south"}]
    set y [expr {$row eq "north" ? $core_height - $macro_height : 0.0}]
    if {$group eq "west"} {
      set orientation MY
      set x [expr {$pin_margin + ($column eq "outer" ? 0.0 : $macro_width + $macro_channel)}]
    } else {
      set orientation R0
      set x [expr {$die_width - ($column eq "outer" ? $macro_width : 2 * $macro_width + $macro_channel)}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $name
  }
}
if {[llength $placed] != 8} {
  error "floorplan: [llength $placed] counter memories placed, 8 expected"
}

# pins
# Every port is on the west edge, in one stretch per interface, north to south.
set ports [llength [$block getBTerms]]
set top $core_height
foreach {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set bottom [expr {max(0.0, $top - $core_height * [llength $names] / $ports)}]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $pin_edge $bottom $top]
  set top $bottom
}

# taps and keep-outs
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/$::env(LEVEL)/grid.tcl

place_pins -hor_layers $pin_layer -ver_layers $pin_cross_layer
save_stage
