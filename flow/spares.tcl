# spare islands
# Each island holds the cells that a metal-only change is expected to need. The kit has no 2-input
# multiplexer, so a third AOI22 stands in for it.
set spare_recipe {
  dff   DFFHQNx1_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L  3
  nor2  NOR2x1_ASAP7_75t_L   3
  and2  AND2x2_ASAP7_75t_L   1
  or2   OR2x2_ASAP7_75t_L    1
  xor2  XOR2x1_ASAP7_75t_L   1
  xnor2 XNOR2x1_ASAP7_75t_L  1
  aoi22 AOI22x1_ASAP7_75t_L  3
  oai22 OAI22x1_ASAP7_75t_L  1
  inv   INVx1_ASAP7_75t_L    2
  buf   BUFx4_ASAP7_75t_L    1
}
set spare_ties {tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L}
set spare_rows 3

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($units)}] [expr {[$core yMin] / double($units)}] \
  [expr {[$core xMax] / double($units)}] [expr {[$core yMax] / double($units)}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# macros and blocks with their keep-out, in microns
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
      [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
  }
}
set blocked [lmap box $macros {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $spare_keepout}] [expr {$y0 - $spare_keepout}] [expr {$x1 + $spare_keepout}] [expr {$y1 + $spare_keepout}]
}]

# Legalization keeps other cells out of a unit region, so an island inside one joins its group, and
# none may straddle its edge.
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend regions [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
      [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}] $group]
  }
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc straddles {box boxes} {
  lassign $box ax0 ay0 ax1 ay1
  foreach other $boxes {
    lassign $other bx0 by0 bx1 by1
    set inside [expr {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1}]
    if {!$inside && [overlaps $box [list $other]]} {
      return 1
    }
  }
  return 0
}

proc overlaps {box boxes} {
  lassign $box ax0 ay0 ax1 ay1
  foreach other $boxes {
    lassign $other bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      return 1
    }
  }
  return 0
}

# pin channels
# A gap narrower than spare_channel_width between the facing edges of two macros is a pin channel.
# Its cells are served by one island at its open end, since an island inside would crowd the memory
# clock gates and hold cells there.
set channels {}
foreach a $macros {
  foreach b $macros {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set gap [expr {$bx0 - $ax1}]
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    if {$gap > 0 && $gap < $spare_channel_width && $high > $low} {
      lappend channels [list $ax1 $low $bx0 $high]
    }
  }
}
set merged {}
foreach channel [lsort -real -index 1 $channels] {
  lassign $channel x0 y0 x1 y1
  set joined 0
  for {set i 0} {$i < [llength $merged]} {incr i} {
    lassign [lindex $merged $i] mx0 my0 mx1 my1
    if {abs($mx0 - $x0) < 0.01 && abs($mx1 - $x1) < 0.01 && $y0 - $my1 < 1.0} {
      lset merged $i [list $mx0 $my0 $mx1 [expr {max($my1, $y1)}]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend merged $channel
  }
}
set channels $merged

# island footprint
set row_um [expr {$row_height}]
set island_width 0.0
foreach {kind master count} $spare_recipe {
  set island_width [expr {$island_width + $count * [[$db findMaster $master] getWidth] / double($units)}]
}
foreach {kind master} $spare_ties {
  set island_width [expr {$island_width + [[$db findMaster $master] getWidth] / double($units)}]
}
set island_width [expr {$island_width / $spare_rows + 1.0}]
set island_height [expr {$spare_rows * $row_um}]
proc island_box {x y} {
  list [expr {$x - $::island_width / 2}] [expr {$y - $::island_height / 2}] \
    [expr {$x + $::island_width / 2}] [expr {$y + $::island_height / 2}]
}
proc fits {x y} {
  set box [island_box $x $y]
  lassign $box x0 y0 x1 y1
  if {$x0 < $::core_x0 || $y0 < $::core_y0 || $x1 > $::core_x1 || $y1 > $::core_y1} {
    return 0
  }
  return [expr {![overlaps $box $::blocked] && ![straddles $box $::regions]}]
}

# one island at the open end of each channel
set centres {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set margin [expr {$spare_keepout + $island_height / 2 + 0.1}]
  if {$y1 < $core_y1 - 1.0} {
    set y [expr {$y1 + $margin}]
  } else {
    set y [expr {$y0 - $margin}]
  }
  if {![fits $x $y]} {
    error "spares: no room for an island at the mouth of the channel at [format %.1f $x] um"
  }
  lappend centres [list $x $y]
  puts [format "spares: channel %.1f-%.1f x %.1f-%.1f um, island at its mouth (%.1f, %.1f)" $x0 $x1 $y0 $y1 $x $y]
}

# free points, outside macros and channels
set targets [dict create]
set step $spare_step
set columns [expr {int(($core_x1 - $core_x0) / $step)}]
set lines [expr {int(($core_y1 - $core_y0) / $step)}]
for {set i 0} {$i <= $columns} {incr i} {
  for {set j 0} {$j <= $lines} {incr j} {
    set x [expr {$core_x0 + $i * $step}]
    set y [expr {$core_y0 + $j * $step}]
    if {![inside $x $y $blocked] && ![inside $x $y $channels]} {
      dict set targets $i,$j 1
    }
  }
}
set reach [expr {int($spare_reach / $step)}]
proc cover {i j} {
  set keys {}
  for {set di -$::reach} {$di <= $::reach} {incr di} {
    set span [expr {$::reach - abs($di)}]
    for {set dj -$span} {$dj <= $span} {incr dj} {
      set key [expr {$i + $di}],[expr {$j + $dj}]
      if {[dict exists $::targets $key]} {
        lappend keys $key
      }
    }
  }
  return $keys
}
foreach centre $centres {
  lassign $centre x y
  foreach key [cover [expr {round(($x - $core_x0) / $step)}] [expr {round(($y - $core_y0) / $step)}]] {
    dict unset targets $key
  }
}

# A greedy cover of the rest: each island goes where it reaches the most free points still uncovered.
set candidates {}
for {set i 0} {$i <= $columns} {incr i 2} {
  for {set j 0} {$j <= $lines} {incr j 2} {
    set x [expr {$core_x0 + $i * $step}]
    set y [expr {$core_y0 + $j * $step}]
    if {[fits $x $y]} {
      lappend candidates [list $i $j [cover $i $j]]
    }
  }
}
set total [dict size $targets]
while {[dict size $targets] > 0} {
  set best -1
  set best_gain 0
  for {set c 0} {$c < [llength $candidates]} {incr c} {
    set gain 0
    foreach key [lindex $candidates $c 2] {
      if {[dict exists $targets $key]} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $c
      set best_gain $gain
    }
  }
  if {$best < 0} {
    break
  }
  lassign [lindex $candidates $best] i j keys
  foreach key $keys {
    dict unset targets $key
  }
  lset candidates $best 2 {}
  lappend centres [list [expr {$core_x0 + $i * $step}] [expr {$core_y0 + $j * $step}]]
}
puts [format "spares: %d free points, %d beyond every island's reach of %.0f um" $total [dict size $targets] $spare_reach]

# cells of each island
set clock_net [[$block findBTerm $spare_clock] getNet]
set island 0
proc row_at {x y} {
  set point_x [expr {round($x * $::units)}]
  set point_y [expr {round($y * $::units)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$point_x >= [$box xMin] && $point_x < [$box xMax] && $point_y >= [$box yMin] && $point_y < [$box yMax]} {
      return $row
    }
  }
  error [format "spares: no row at (%.2f, %.2f)" $x $y]
}
foreach centre [lsort -real -index 1 [lsort -real -index 0 $centres]] {
  lassign $centre cx cy
  set prefix spare_$island
  set ties {}
  set cells {}
  foreach {kind master} $spare_ties {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_0]
    set net [odb::dbNet_create $block ${prefix}_${kind}_net]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $inst setDoNotTouch 1
    lappend ties $net
    lappend cells $inst
  }
  set gate 0
  foreach {kind master count} $spare_recipe {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}$n]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$iterm isOutputSignal]} {
          continue
        }
        if {$kind eq "dff" && [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$kind eq "dff"} {
          $iterm connect [lindex $ties 0]
        } else {
          $iterm connect [lindex $ties [expr {$gate % 2}]]
        }
      }
      # The flops leave dont_touch for the tree step alone, because the tree builder must connect
      # their clock pins.
      $inst setDoNotTouch 1
      if {$kind ne "dff"} {
        incr gate
      }
      lappend cells $inst
    }
  }

  foreach net $ties {
    $net setDoNotTouch 1
  }
  foreach region $regions {
    lassign $region x0 y0 x1 y1 group
    if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
      foreach inst $cells {
        $group addInst $inst
      }
    }
  }

  # rows about the centre, filled in turn
  set bottom [expr {$core_y0 + (int(($cy - $core_y0) / $row_um) - $spare_rows / 2 + 0.5) * $row_um}]
  set placed_width 0.0
  set line 0
  set x [expr {$cx - $island_width / 2 + 0.5}]
  foreach inst $cells {
    set width [expr {[[$inst getMaster] getWidth] / double($units)}]
    if {$placed_width + $width > $island_width - 1.0 && $line < $spare_rows - 1} {
      incr line
      set placed_width 0.0
    }
    set row [row_at $x [expr {$bottom + $line * $row_um}]]
    set site [$row getSpacing]
    set left [expr {round(($x + $placed_width) * $units)}]
    set left [expr {[[$row getBBox] xMin] + ($left - [[$row getBBox] xMin]) / $site * $site}]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setPlacementStatus PLACED
    set placed_width [expr {$placed_width + $width}]
  }
  incr island
}
global_connect

set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
  }
}
puts [format "spares: %d islands, %d cells, %d channels" $island $spare_cells [llength $channels]]
