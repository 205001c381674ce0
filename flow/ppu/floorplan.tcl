source flow/open.tcl

read_corners {ss ff}
foreach lef $::env(LEF) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $::env(KIT)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# instances of a master whose path, read without escapes, matches a pattern
proc instances_of {block master {pattern *}} {
  set found {}
  foreach inst [$block getInsts] {
    set path [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $path]} {
      lappend found [list $path $inst]
    }
  }
  return [lmap item [lsort -index 0 $found] {lindex $item 1}]
}

# die
set slice_master [$db findMaster $slice_block]
set slice_width [expr {double([$slice_master getWidth]) / $units}]
set slice_height [expr {double([$slice_master getHeight]) / $units}]
set die_width [expr {4 * $slice_width + 3 * $slice_channel}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {round($die_width / $outline_ratio / $row_height) * $row_height}]
set band_bottom $slice_height
set band_height [expr {$die_height - $band_bottom}]
puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um, band %.3f um high" \
  $die_width $die_height $slice_width $slice_height $band_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(KIT)/openRoad/make_tracks.tcl

# slices, u_slice0 at the west
set slices [instances_of $block $slice_block]
if {[llength $slices] != 4} {
  error "floorplan: [llength $slices] slices found, 4 expected"
}
set channels {}
set index 0
foreach inst $slices {
  set x [expr {$index * ($die_width - $slice_width) / 3}]
  set x [expr {floor($x / $slice_track_pitch + 1e-6) * $slice_track_pitch}]
  if {$index == 3} {
    set x [expr {floor(($die_width - $slice_width) / $slice_track_pitch + 1e-6) * $slice_track_pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  if {[llength $channels]} {
    lset channels end 1 $x
  }
  lappend channels [list [expr {$x + $slice_width}] 0]
  incr index
}
set channels [lrange $channels 0 end-1]

# swap buffers
set swap_width [expr {double([[$db findMaster $swap_macro] getWidth]) / $units}]
set swap_height [expr {double([[$db findMaster $swap_macro] getHeight]) / $units}]
set swap_y [expr {floor(($die_height - $swap_height) / $row_height) * $row_height}]
set x $axi_strip
foreach pattern $swap_buffers {
  set inst [lindex [instances_of $block $swap_macro $pattern] 0]
  if {$inst eq ""} {
    error "floorplan: no swap buffer matches $pattern"
  }
  place_macro -macro_name [$inst getName] -location [list $x $swap_y] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x + $swap_width + $swap_channel}]
}
set swap_east [expr {$x - $swap_channel}]

# remap banks, bank 0 at the west
set remap_width [expr {double([[$db findMaster $remap_macro] getWidth]) / $units}]
set remap_height [expr {double([[$db findMaster $remap_macro] getHeight]) / $units}]
set row_width [expr {4 * $remap_width + 3 * $remap_gap}]
set x [expr {$remap_centre * $die_width - $row_width / 2}]
set y [expr {round(($band_bottom + ($band_height - $remap_height) / 2) / $row_height) * $row_height}]
foreach pattern $remap_banks {
  set inst [lindex [instances_of $block $remap_macro $pattern] 0]
  if {$inst eq ""} {
    error "floorplan: no remap bank matches $pattern"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
  set x [expr {$x + $remap_width + $remap_gap}]
}

# links
# A and B take a stretch of the north edge with their unit below it, C and D the mouth of a channel on
# the south edge with their unit at the band's south edge above it.
proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set boxes {}
foreach {ports unit centre} $north_links {
  set left [expr {$centre * $die_width - $link_width / 2}]
  set right [expr {$left + $link_width}]
  set_io_pin_constraint -pin_names [ports_like $block $ports] -region [format "top:%.3f-%.3f" $left $right]
  lappend boxes $unit [list $left [expr {$die_height - $link_depth}] $right $die_height]
}
# Their pins keep a halo's width from the slices, whose obstructions the wires at the outermost pins
# touched on M4 and M6.
foreach {ports unit channel} $south_links {
  lassign [lindex $channels [expr {$channel - 1}]] left right
  set_io_pin_constraint -pin_names [ports_like $block $ports] \
    -region [format "bottom:%.3f-%.3f" [expr {$left + $slice_halo}] [expr {$right - $slice_halo}]]
  set centre [expr {($left + $right) / 2}]
  lappend boxes $unit [list [expr {$centre - $link_width / 2}] $band_bottom \
    [expr {$centre + $link_width / 2}] [expr {$band_bottom + $link_depth}]]
}

# unit regions
foreach {pattern box} $boxes {
  set name [string map {* {} ? _ . {}} $pattern]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $units)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "floorplan: no instance for the region $name"
  }
  puts "floorplan: region $name holds $members instances"
}

# The channels between the slices carry wires, so placement keeps out of them but for repair buffers.
foreach channel $channels {
  lassign $channel left right
  create_blockage -region [list $left 0 $right $band_bottom] -soft
}

# east and west pins
set_io_pin_constraint -pin_names [ports_like $block axi_*] \
  -region [format "left:%.3f-%.3f" $swap_y [expr {$swap_y + $swap_height}]]
set clock_y [expr {$band_bottom + $clock_pin_offset}]
set_io_pin_constraint -pin_names clk -region [format "right:%.3f-%.3f" [expr {$clock_y - 0.5}] [expr {$clock_y + 0.5}]]
set_io_pin_constraint -pin_names [ports_like $block $east_pins] \
  -region [format "right:%.3f-%.3f" [expr {$clock_y + 1.0}] $die_height]

# taps and keep-outs
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/$::env(LEVEL)/grid.tcl

# Integration keeps the pins of the released abstract, which the build writes from that release's own
# floorplan (RELEASED_PINS). Without them the pins are placed by the constraints above.
if {[info exists ::env(RELEASED_PINS)] && $::env(RELEASED_PINS) ne ""} {
  source $::env(RELEASED_PINS)
} else {
  place_pins -hor_layers $pin_layers_across -ver_layers $pin_layers_along -min_distance 1 -min_distance_in_tracks

  # AXI4 pins spread over the swap buffers' height
  # place_pins packs the AXI4 pins together, and the routes into the strip and the buffers' pin edge
  # overflowed there. The pins keep the order that place_pins gave them and are spread evenly.
  set axi_pins {}
  foreach name [ports_like $block axi_*] {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    lappend axi_pins [list $name [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set step [expr {$swap_height / [llength $axi_pins]}]
  set y [expr {$swap_y + $step / 2}]
  foreach pin [lsort -integer -index 2 $axi_pins] {
    lassign $pin name layer
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
  puts [format "floorplan: %d AXI4 pins %.3f um apart" [llength $axi_pins] $step]
}
save_stage
