source flow/open.tcl
set ::clock_tree_built 1
open_stage
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set log [open $::env(REPORTS)/eco1_changes.txt w]

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "eco: no instance $name"
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_cell {name master x y} {
  global block db units log
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  puts $log "cell added $name $master"
  return $cell
}

proc new_net {name} {
  global block log
  puts $log "net added $name"
  return [odb::dbNet_create $block $name]
}

proc location {inst} {
  return [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]]
}

# every 1.0 cell stays where it is
set start_status [dict create]
foreach cell [$block getInsts] {
  dict set start_status [$cell getName] [$cell getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# the cones of ECO 1
# The flag is registered beside the read response. The copy engine's read error is ~r_response[0] &
# ~r_response[1] at the flops' inverted outputs, so r_response[0]'s inverted output is ANDed with the
# flag's agreement before it reaches that logic. The scan chain keeps the flop's own output.
set response [inst {u_axi.r_response[0]$_DFF_P_}]
set response_net [pin_net $response QN]
set beats {}
foreach bit {0 1 2 3} {
  lappend beats [inst "u_swap.u_copy.r_beat\[$bit\]\$_SDFFE_PP0P_"]
}
set flag_port [$block findBTerm axi_rlast]
set flag_port_net [$flag_port getNet]
lassign [location $response] response_x response_y
set pin_box [$flag_port getBBox]
set pin_x [$pin_box xMax]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set beat_x 0
set beat_y 0
foreach beat $beats {
  lassign [location $beat] x y
  set beat_x [expr {$beat_x + $x / 4.0}]
  set beat_y [expr {$beat_y + $y / 4.0}]
}

# the port's input buffer, as on every other input, and a delay cell beside the flop
# Without the delay the flag missed hold at FF by 15 ps, since its input may change right after the
# mean clock arrival, and the layout tool's repair then added 95 buffers for this one path.
set port_buffer [new_cell eco1_input BUFx2_ASAP7_75t_R $pin_x $pin_y]
set flag_delay [new_cell eco1_flag_delay HB3xp67_ASAP7_75t_R $response_x [expr {$response_y + 270}]]
set flag [new_cell {u_axi.r_last$_DFF_P_} [[$response getMaster] getName] [expr {$response_x + 2000}] $response_y]
set count_all [new_cell eco1_last_beat OR4x1_ASAP7_75t_R $beat_x $beat_y]
set agree [new_cell eco1_agree XNOR2x1_ASAP7_75t_R [expr {$response_x + 2000}] [expr {$response_y + 270}]]
set response_gate [new_cell eco1_response_gate AND2x2_ASAP7_75t_R [expr {$response_x + 2000}] [expr {$response_y - 270}]]

[$port_buffer findITerm A] connect $flag_port_net
set net [new_net eco1_flag_in]
[$port_buffer findITerm Y] connect $net
[$flag_delay findITerm A] connect $net
set net [new_net eco1_flag_d]
[$flag_delay findITerm Y] connect $net
[$flag findITerm D] connect $net
set flag_net [new_net eco1_flag_n]
[$flag findITerm QN] connect $flag_net

# the beat count's inverted outputs give 1 unless it is 15
set net [new_net eco1_not_last_beat]
foreach beat $beats pin {A B C D} {
  [$count_all findITerm $pin] connect [pin_net $beat QN]
}
[$count_all findITerm Y] connect $net
[$agree findITerm A] connect $flag_net
[$agree findITerm B] connect $net
set net [new_net eco1_agreement]
[$agree findITerm Y] connect $net
[$response_gate findITerm A] connect $response_net
[$response_gate findITerm B] connect $net
set read_ok [new_net eco1_response_n]
[$response_gate findITerm Y] connect $read_ok
foreach load [$response_net getITerms] {
  set load_inst [$load getInst]
  if {$load_inst eq $response || $load_inst eq $response_gate || [[$load getMTerm] getName] eq "SI"} {
    continue
  }
  $load disconnect
  $load connect $read_ok
  puts $log "pin moved [$load_inst getName]/[[$load getMTerm] getName] to eco1_response_n"
}

# new cells into free sites beside their fan-in, with every 1.0 cell locked
foreach cell [$block getInsts] {
  if {[dict exists $start_status [$cell getName]]} {
    $cell setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement
foreach cell [$block getInsts] {
  if {[dict exists $start_status [$cell getName]]} {
    $cell setPlacementStatus [dict get $start_status [$cell getName]]
  }
}
foreach cell [list $port_buffer $flag_delay $flag $count_all $agree $response_gate] {
  lassign [location $cell] x y
  puts $log [format "placed %s at %.3f %.3f" [$cell getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# scan: the flag joins the core-clock chain whose link between two flops on one clock net lies nearest
# Both neighbours then share the new flop's clock net, so shift hold across the two new links rests
# on clock-to-output alone.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set chains_in [open $::env(SCAN_CHAINS_IN)]
set chains {}
set chain ""
foreach line [split [read $chains_in] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> number domain length]} {
    set chain $number
    dict set chains $chain domain $domain
    dict set chains $chain flops {}
  } elseif {[regexp {^\s+(through \S+ \d+)$} $line -> name]} {
    dict with chains $chain {
      lappend flops $name
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict with chains $chain {
      lappend flops [string map {\\[ [ \\] ]} $name]
    }
  } elseif {$line ne ""} {
    error "eco: unread line in the scan chain report: $line"
  }
}
close $chains_in
lassign [location $flag] flag_x flag_y
set best ""
set best_distance 0
dict for {chain fields} $chains {
  set flops [dict get $fields flops]
  if {[dict get $fields domain] ne "clk" || [llength $flops] >= $scan_chain_limit - 1} {
    continue
  }
  for {set i 0} {$i < [llength $flops] - 1} {incr i} {
    if {[string match "through *" [lindex $flops $i]] || [string match "through *" [lindex $flops [expr {$i + 1}]]]} {
      continue
    }
    set from [inst [lindex $flops $i]]
    set to [inst [lindex $flops [expr {$i + 1}]]]
    if {[pin_net $from QN] ne [pin_net $to SI] || [pin_net $from CLK] ne [pin_net $to CLK]} {
      continue
    }
    lassign [location $from] from_x from_y
    lassign [location $to] to_x to_y
    set distance [expr {abs($from_x - $flag_x) + abs($from_y - $flag_y) + abs($to_x - $flag_x) + abs($to_y - $flag_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $chain $i $from $to]
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  error "eco: no chain link on one clock net below $scan_chain_limit flops"
}
lassign $best chain position from to
[$flag findITerm CLK] connect [pin_net $from CLK]
[$flag findITerm SE] connect [pin_net $from SE]
[$flag findITerm SI] connect [pin_net $from QN]
set to_scan [$to findITerm SI]
$to_scan disconnect
$to_scan connect $flag_net
set clock_net [pin_net $from CLK]
puts $log "scan chain $chain: [$from getName] -> [$flag getName] -> [$to getName], clock net [$clock_net getName]"
dict with chains $chain {
  set flops [linsert $flops [expr {$position + 1}] [$flag getName]]
}
set chains_out [open $::env(REPORTS)/scan_chains.txt w]
dict for {number fields} $chains {
  set flops [dict get $fields flops]
  puts $chains_out "chain $number [dict get $fields domain] [llength [lsearch -all -inline -not -glob $flops {through *}]]"
  foreach name [dict get $fields flops] {
    if {[string match "through *" $name]} {
      puts $chains_out "  $name"
      continue
    }
    puts $chains_out "  [escaped $name]"
  }
}
close $chains_out
global_connect

# the wires of every net whose pins changed are routed again
set touched {}
foreach cell [list $port_buffer $flag_delay $flag $count_all $agree $response_gate] {
  foreach pin [$cell getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $log "net routed again [$net getName]"
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS)/eco1_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
if {[check_antennas -report_file $::env(REPORTS)/eco1_antenna.rpt] > 0} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS)/eco1_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
}
detailed_route -check_only -output_drc $::env(REPORTS)/eco1_drc.rpt
set report [open $::env(REPORTS)/eco1_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $markers markers, [check_antennas] antenna violations"
close $log

extract_routed
read_sdc_with_tree
report_stage eco1
save_stage
