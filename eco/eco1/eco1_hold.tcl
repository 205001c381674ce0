source flow/open.tcl
if {$::env(MODE) eq "shift"} {
  set ::env(SDC) $::env(SDC_SHIFT)
}
set ::clock_tree_built 1
open_stage
set block [ord::get_db_block]
extract_routed
read_sdc_with_tree
report_stage "eco1 $::env(MODE)"

# hold is repaired wherever the ECO's route moved it under the margin that the 1.0 repair left
set misses 0
foreach corner {ss ff} {
  if {[sta::worst_slack -corner $corner -min] < $eco_hold_margin} {
    incr misses
  }
}
puts "eco: $::env(MODE), $misses corners with hold under $eco_hold_margin ps"

if {$misses} {
  set before [dict create]
  foreach cell [$block getInsts] {
    dict set before [$cell getName] [$cell getPlacementStatus]
  }

  # buffers alone, every cell already placed keeps its place and size
  set_dont_touch [get_cells *]
  global_route -start_incremental
  source $::env(ROUTED_REPAIR_SETTINGS)
  repair_timing -hold -hold_margin $eco_hold_margin
  dict for {name status} $before {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  detailed_placement
  check_placement
  dict for {name status} $before {
    [$block findInst $name] setPlacementStatus $status
  }
  unset_dont_touch [get_cells *]

  set log [open $::env(REPORTS)/eco1_changes.txt a]
  set touched {}
  foreach cell [$block getInsts] {
    if {[dict exists $before [$cell getName]]} {
      continue
    }
    puts $log "cell added [$cell getName] [[$cell getMaster] getName] ($::env(MODE) hold)"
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
    puts $log "net routed again [$net getName] ($::env(MODE) hold)"
  }
  close $log
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS)/eco1_drc_$::env(MODE).rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  detailed_route -check_only -output_drc $::env(REPORTS)/eco1_drc_$::env(MODE).rpt
  set report [open $::env(REPORTS)/eco1_drc_$::env(MODE).rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "route: $::env(MODE) hold repair, $markers markers, [check_antennas] antenna violations"
  extract_routed
  read_sdc_with_tree
  report_stage "eco1 $::env(MODE) repaired"
}
# hold and setup at the new flop's data and scan inputs and at the scan input that it now drives
set flag [$block findInst {u_axi.r_last$_DFF_P_}]
set ends [list [$flag findITerm D] [$flag findITerm SI]]
foreach load [[[$flag findITerm QN] getNet] getITerms] {
  if {[[$load getMTerm] getName] eq "SI"} {
    lappend ends $load
  }
}
foreach end $ends {
  set name "[[$end getInst] getName]/[[$end getMTerm] getName]"
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  foreach {corner side} {ss max ff min ss min} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
    if {$path eq ""} {
      puts "eco: $::env(MODE) $corner $side $name has no timed path"
      continue
    }
    puts [format "eco: %s %s %s %s slack %.1f ps" $::env(MODE) $corner $side $name [sta::time_sta_ui [$path slack]]]
  }
}
save_stage
