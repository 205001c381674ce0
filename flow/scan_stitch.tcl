source flow/open.tcl
open_stage

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the port behind a net, through the buffers of the port and of repair
proc port_through_buffers {net direction} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match {[BH][UB]*} [[$inst getMaster] getName]]} {
        continue
      }
      if {$direction eq "input" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      } elseif {$direction eq "output" && ![$iterm isOutputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc port_net_of_flop {block inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# scan flops by clock domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_domains $domain]} {
    error "scan: [$inst getName] is clocked from '$domain', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
}

# slice chains
# Each slice chain enters and leaves the slice through a flop of the top placed next to the slice's
# pin. The slice's scan ports then see a short path from a register in func, where the top's own scan
# ports carry half the period as an outside budget and the wire from the port to a far slice would
# take most of what is left.
set through [dict create]
if {[info exists slice_block]} {
  set taken {}
  proc nearest_flop {candidates taken x y} {
    set best ""
    foreach member $candidates {
      lassign $member inst flop_x flop_y
      if {$inst in $taken} {
        continue
      }
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    return $best
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_block} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
        continue
      }
      set input_net [$iterm getNet]
      set output [$inst findITerm scan_out\[$bit\]]
      set output_net [$output getNet]
      set input_port [port_through_buffers $input_net input]
      set output_port [port_through_buffers $output_net output]
      if {$input_port eq "" || $output_port eq ""} {
        error "scan: [$inst getName] chain $bit does not run between two ports"
      }
      regexp {\[(\d+)\]} $input_port -> chain

      lassign [$iterm getAvgXY] found x y
      set entry [nearest_flop [dict get $flops clk] $taken $x $y]
      lappend taken $entry
      lassign [$output getAvgXY] found x y
      set exit [nearest_flop [dict get $flops clk] $taken $x $y]
      lappend taken $exit

      # port, entry flop, slice chain, exit flop, port
      $iterm disconnect
      [$entry findITerm SI] connect $input_net
      $iterm connect [port_net_of_flop $block $entry]
      set exit_net [port_net_of_flop $block $exit]
      foreach bterm [$output_net getBTerms] {
        $bterm disconnect
        $bterm connect $exit_net
      }
      foreach load [$output_net getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $exit_net
        }
      }
      [$exit findITerm SI] connect $output_net
      dict set through $chain [list [$inst getName] $bit $entry $exit]
    }
  }
  set remaining {}
  foreach member [dict get $flops clk] {
    if {[lindex $member 0] ni $taken} {
      lappend remaining $member
    }
  }
  dict set flops clk $remaining
}

# Each domain's flops are ordered along a serpentine of horizontal bands and cut into equal
# consecutive pieces, one for each of its chains, so that every link is short.
set band [expr {round($scan_band * $units)}]
file mkdir $::env(REPORTS)
set record [open $::env(REPORTS)/scan_chains.txt w]
dict for {domain chains} $scan_domains {
  if {![dict exists $flops $domain]} {
    error "scan: no scan flops on $domain"
  }
  set members [dict get $flops $domain]
  set count [llength $members]
  set length [expr {int(ceil(double($count) / [llength $chains]))}]
  if {$length > $scan_chain_limit} {
    error "scan: $count flops on $domain need chains of $length, over $scan_chain_limit"
  }
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  set start 0
  foreach chain $chains {
    set links [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # The chain's output is a timed port path in every mode, and a slice's scan_out has to cross the
    # top after it. The flop nearest the scan_out pin therefore ends the chain, and the rest of the
    # piece runs towards it.
    set box [[$block findBTerm scan_out\[$chain\]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances {}
    foreach inst $links {
      lassign [$inst getLocation] x y
      lappend distances [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    if {[lindex $distances 0] < [lindex $distances end]} {
      set links [lreverse $links]
      set distances [lreverse $distances]
    }
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set links [concat [lreplace $links $nearest $nearest] [list [lindex $links $nearest]]]

    set net [port_net $block scan_in\[$chain\]]
    foreach inst $links {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # the tie cell of the RTL gives way to the last flop
    set output [$block findBTerm scan_out\[$chain\]]
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    $output connect $net

    puts $record "chain $chain $domain [llength $links]"
    foreach inst $links {
      puts $record "  [$inst getName]"
    }
    puts "scan: chain $chain on $domain, [llength $links] flops"
  }
}
dict for {chain route} $through {
  lassign $route slice bit entry exit
  puts $record "chain $chain clk 2"
  puts $record "  [$entry getName]"
  puts $record "  through $slice $bit"
  puts $record "  [$exit getName]"
  puts "scan: chain $chain through $slice chain $bit, entered at [$entry getName], left at [$exit getName]"
}
close $record

save_stage
