source flow/open.tcl
set ::clock_tree_built 1
open_stage {ss ff} 1
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set log [open $::env(REPORTS)/eco2_changes.txt w]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  return $iterm
}

# new nets are made on first use, existing ones must be there
proc plan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $name]} {
      error "eco: no net $name"
    }
    set net [odb::dbNet_create $block $name]
    puts $::log "net added $name"
  }
  return $net
}

# every cell where it stands, fill included
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# the plan: spares and their pins, then the pins that move
global_route -start_incremental
set touched [dict create]
set spares {}
set spare_rows [dict create]
set plan [open $::env(ECO_PLAN)]
foreach line [split [read $plan] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line action name pin net
  switch -- $action {
    spare {
      set inst [find_inst $name]
      if {[[$inst getMaster] getName] ne $pin || ![string match spare_* $name]} {
        error "eco: $name is no spare $pin"
      }
      lappend spares $name
      dict set spare_rows $name [list [lindex $line 3] $pin [lindex $line 4]]
      puts $log "spare $line"
    }
    connect - output - move {
      set iterm [find_iterm $name $pin]
      set old [$iterm getNet]
      # spares and their ties are dont_touch so that repair passes them by
      [$iterm getInst] setDoNotTouch 0
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      set new [plan_net $net]
      $iterm connect $new
      dict set touched $net 1
      if {$action eq "output"} {
        dict lappend spare_rows $name $net
      }
      puts $log "$action $name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net"
    }
    default {
      error "eco: plan line not understood: $line"
    }
  }
}
close $plan

# Every net that gained or lost a pin is routed again, the spares' tie nets too, since their old
# wires still reach the pins that left them.
set rerouted {}
foreach name [dict keys $touched] {
  lappend rerouted [$block findNet $name]
}
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco2_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
detailed_route -check_only -output_drc $::env(REPORTS)/eco2_drc.rpt
set report [open $::env(REPORTS)/eco2_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $markers markers after the ECO's route"

# no cell added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "eco: cell added $name"
    incr changed
    continue
  }
  if {[dict get $start_cells $name] ne [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: cell moved or resized $name"
    incr changed
  }
  dict unset start_cells $name
}
incr changed [dict size $start_cells]
puts "eco: [llength $spares] spares used, [llength $rerouted] nets routed again, $changed cells changed"

# timing in both modes at both corners, with the new paths
add_shift_mode
extract_routed
read_sdc_with_tree
report_stage eco2
foreach scene {ss ff ss_shift ff_shift} {
  foreach side {max min} {
    if {[string match *shift $scene] && $side eq "max"} {
      continue
    }
    foreach name $spares {
      set pin [get_pins $name/Y]
      set paths [find_timing_paths -scene $scene -path_delay $side -through $pin -group_path_count 1]
      if {![llength $paths]} {
        puts "timing: eco2 $scene $side $name no path"
        continue
      }
      set path [lindex $paths 0]
      puts [format "timing: eco2 %s %s %s worst %.1f ps to %s" $scene $side $name \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path endpoint]]]
    }
  }
}

# the new paths by endpoint: the timer's load and its gate's enable, the limited flag, and the expiry
# into the copy's finish and done
set spare_pins [get_pins -quiet [lmap name $spares {string cat $name /Y}]]
set endpoints [list u_swap.u_timer_gate.u_cell/ENA]
foreach pattern {u_swap.timer\[16\]* u_swap.timer\[0\]* u_swap.timer_limited* u_swap.u_copy.done* \
    u_swap.u_copy.active* u_swap.u_copy.failed*} {
  foreach inst [get_cells $pattern] {
    lappend endpoints [get_full_name $inst]/D
  }
}
foreach endpoint $endpoints {
  foreach {scene side} {ss max ff min} {
    set paths [find_timing_paths -scene $scene -path_delay $side -through $spare_pins -to [get_pins $endpoint] \
      -group_path_count 1]
    if {![llength $paths]} {
      puts "timing: new path $scene $side $endpoint none through a spare"
      continue
    }
    set path [lindex $paths 0]
    puts [format "timing: new path %s %s %s worst %.1f ps from %s" $scene $side $endpoint \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# No path may miss. Hold would be mended with the islands' buffers and inverter pairs, but a miss here
# stops the stage with its path, so that the mend is a reviewed change of the plan.
set misses 0
foreach {scene side} {ss max ss min ff min ss_shift min ff_shift min} {
  set paths [find_timing_paths -scene $scene -path_delay $side -group_path_count 1]
  if {[llength $paths] && [[lindex $paths 0] slack] < 0} {
    incr misses
    puts "eco: FAIL $scene $side misses at [get_full_name [[lindex $paths 0] endpoint]]"
    report_checks -scene $scene -path_delay $side -format full_clock_expanded -fields {fanout cap slew}
  }
}
if {$misses || $markers || $changed} {
  error "eco: $misses timing misses, $markers route markers, $changed cells changed"
}

# the routed length of every net routed again
foreach net $rerouted {
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire getLength]
  }
  puts $log [format "length %s %.2f" [$net getName] [expr {double($length) / $units}]]
}
close $log

# the spares used: island, cell, function and the net that each drives
set table [open $::env(REPORTS)/eco2_spares.txt w]
puts $table "# instance island master function net label"
foreach name $spares {
  lassign [dict get $spare_rows $name] island master label net
  regexp {^([A-Z]+[0-9]*)x} $master -> function
  puts $table "$name $island $master $function $net $label"
}
close $table

write_verilog $::env(NETLIST_OUT)
save_stage
