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
set band_width [expr {round($band_width / $site_width) * $site_width}]
set die_width [expr {$band_width + $slice_width}]
set die_height [expr {4 * $slice_height + 3 * $slice_channel}]
set middle [expr {round($die_height / 2 / $row_height) * $row_height}]
puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(KIT)/openRoad/make_tracks.tcl

# slices, u_slice0 at the north
set slices [instances_of $block $slice_block]
if {[llength $slices] != 4} {
  error "floorplan: [llength $slices] slices found, 4 expected"
}
# Each slice's pins lie on its own M6 tracks, so its origin is brought down onto the top's M6 track
# pitch, which moves the channels by 0.06 um at most.
set y [expr {$die_height - $slice_height}]
set channels {}
foreach inst $slices {
  set snapped [expr {floor($y / $slice_track_pitch + 1e-6) * $slice_track_pitch}]
  place_macro -macro_name [$inst getName] -location [list $band_width $snapped] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  if {[llength $channels]} {
    lset channels end 0 [expr {$snapped + $slice_height}]
  }
  lappend channels [list 0 $snapped]
  set y [expr {$y - $slice_height - $slice_channel}]
}
set channels [lrange $channels 0 end-1]

# swap buffers
set swap_width [expr {double([[$db findMaster $swap_macro] getWidth]) / $units}]
set swap_height [expr {double([[$db findMaster $swap_macro] getHeight]) / $units}]
foreach {pattern row} $swap_buffers {
  set inst [lindex [instances_of $block $swap_macro $pattern] 0]
  if {$inst eq ""} {
    error "floorplan: no swap buffer matches $pattern"
  }
  set y [expr {$row eq "north" ? $middle + $macro_gap / 2 : $middle - $macro_gap / 2 - $swap_height}]
  place_macro -macro_name [$inst getName] -location [list $axi_strip $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# remap banks, bank 0 at the north
set remap_height [expr {double([[$db findMaster $remap_macro] getHeight]) / $units}]
set x [expr {$axi_strip + $swap_width + $remap_gap}]
set y [expr {$middle + 2 * ($remap_height + $macro_gap) + $macro_gap / 2}]
foreach pattern $remap_banks {
  set inst [lindex [instances_of $block $remap_macro $pattern] 0]
  if {$inst eq ""} {
    error "floorplan: no remap bank matches $pattern"
  }
  set y [expr {$y - $remap_height - $macro_gap}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
}

# unit regions
set half [expr {$band_width / 2}]
set north [expr {$die_height - $link_depth}]
set boxes [dict create \
  north_west [list 0 $north $half $die_height] \
  north_east [list $half $north $band_width $die_height] \
  south_west [list 0 0 $half $link_depth] \
  south_east [list $half 0 $band_width $link_depth]]
foreach {name patterns} $unit_regions {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [dict get $boxes $name] {expr {round($value * $units)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set path [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $path]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "floorplan: no instance for the region $name"
  }
  puts "floorplan: region $name holds $members instances"
}

# The channels between the slices carry wires, so placement keeps out of them but for repair buffers.
foreach channel $channels {
  create_blockage -region [list $band_width {*}[lindex $channel 0] $die_width [lindex $channel 1]] -soft
}

# pins
# Links A and B share the north edge above the band and C and D the south edge, AXI4 lies on the
# west edge beside the swap buffers, and the rest enters on the east edge at the mouths of the channels.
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
foreach {edge patterns} $link_pins {
  lassign $patterns first second
  set_io_pin_constraint -pin_names [ports_like $block $first] -region [format "%s:0-%.3f" $edge $half]
  set_io_pin_constraint -pin_names [ports_like $block $second] -region [format "%s:%.3f-%.3f" $edge $half $band_width]
}
set_io_pin_constraint -pin_names [ports_like $block axi_*] \
  -region [format "left:%.3f-%.3f" [expr {$middle - $swap_height}] [expr {$middle + $swap_height}]]

# east pins by channel mouth
lassign $channels north_channel middle_channel south_channel
set mouth_ports [dict create north {} middle [ports_like $block $east_pins] south {}]
foreach inst $slices {
  set mouth [expr {[lindex [$inst getLocation] 1] > [lindex $middle_channel 0] * $units ? "north" : "south"}]
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
      foreach bterm [[$iterm getNet] getBTerms] {
        dict lappend mouth_ports $mouth [$bterm getName]
      }
    }
  }
}
# The chains of a domain are cut from the band's south end northwards in the order of their numbers,
# so the first half ends at the south mouth.
dict for {domain chains} $scan_domains {
  set count [llength $chains]
  for {set index 0} {$index < $count} {incr index} {
    if {$domain in $middle_scan_domains} {
      set mouth middle
    } else {
      set mouth [expr {$index < $count / 2 ? "south" : "north"}]
    }
    set chain [lindex $chains $index]
    dict lappend mouth_ports $mouth "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
foreach {mouth channel} [list north $north_channel middle $middle_channel south $south_channel] {
  lassign $channel bottom top
  set_io_pin_constraint -pin_names [dict get $mouth_ports $mouth] -region [format "right:%.3f-%.3f" $bottom $top]
  puts "floorplan: [llength [dict get $mouth_ports $mouth]] pins at the mouth of the $mouth channel"
}

# taps and keep-outs
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/$::env(LEVEL)/grid.tcl

place_pins -hor_layers $pin_layers_across -ver_layers $pin_layers_along -min_distance 1 -min_distance_in_tracks

# AXI4 pins spread over both swap buffers
# Every data bit reaches both buffers, so place_pins packs the AXI4 pins where the buffers meet, and the
# routes into the strip and the buffers' pin edge overflowed there. The pins keep the order that
# place_pins gave them and are spread evenly over the height of the two buffers.
set axi_pins {}
foreach name [ports_like $block axi_*] {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend axi_pins [list $name [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set step [expr {2 * $swap_height / [llength $axi_pins]}]
set y [expr {$middle - $swap_height + $step / 2}]
foreach pin [lsort -integer -index 2 $axi_pins] {
  lassign $pin name layer
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $step}]
}
puts [format "floorplan: %d AXI4 pins %.3f um apart" [llength $axi_pins] $step]
save_stage
