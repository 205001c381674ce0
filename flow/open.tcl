set_thread_count $::env(THREADS)
source flow/$::env(LEVEL)/settings.tcl

# Liberty of each corner, in a session of its own for a single corner
proc read_corners {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach file $::env(LIBERTY_[string toupper $corner]) {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# With shift set, the session names its mode func, so that add_shift_mode can time scan shift beside it.
proc open_stage {{corners {ss ff}} {shift 0}} {
  read_corners $corners
  if {[llength $::repair_dont_use]} {
    set_dont_use [get_lib_cells $::repair_dont_use]
  }
  read_db $::env(DB_IN)
  if {$shift} {
    set_mode func
  }
  read_sdc $::env(SDC)
  source $::env(KIT)/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_layers
  set_wire_rc -clock -layer $::clock_wire_layer
}

# The scan shift mode in scenes of its own (ss_shift, ff_shift), so that hold repair and the reports see
# shift too. Setup repair runs before it is added. scan_en is constant in both modes, so its tree is
# timed in neither, and setup repair with shift loaded shrank that tree's drivers to the smallest
# inverters (0.54 ns of slew at the slice's SE pins at sign-off).
proc add_shift_mode {{corners {ss ff}}} {
  read_sdc -mode shift $::env(SDC_SHIFT)
  foreach corner $corners {
    define_scene ${corner}_shift -mode shift -liberty $::env(LIBERTY_[string toupper $corner])
  }
  set_mode func
}

# Behind the tree, port delays count from the registers' mean clock arrival, which the SDC finds from
# the wires of the session. The SDC is therefore read again once they are estimated or extracted.
proc read_sdc_with_tree {} {
  set ::clock_tree_built 1
  set modes [get_modes]
  foreach {mode file} [list shift $::env(SDC_SHIFT) func $::env(SDC)] {
    if {[llength $modes] > 1} {
      set_mode $mode
    } elseif {$mode eq "shift"} {
      continue
    }
    set_propagated_clock [all_clocks]
    read_sdc $file
  }
}

proc extract_routed {} {
  extract_parasitics -for_timing -ext_model_file $::env(KIT)/rcx_patterns.rules
}

proc report_stage {stage} {
  set checks {ss max ff min ss min}
  if {[llength [get_modes]] > 1} {
    lappend checks ss_shift min ff_shift min
  }
  foreach {scene side} $checks {
    set worst [sta::worst_slack -scene $scene -$side]
    set total [sta::total_negative_slack -scene $scene -$side]
    puts [format "timing: %s %s %s worst %.1f ps total %.1f ps" $stage $scene $side $worst $total]
  }
}

proc save_stage {} {
  write_db $::env(DB_OUT)
  if {[info exists ::env(DEF_OUT)]} {
    write_def $::env(DEF_OUT)
  }
}

# arrival of the rising clock at a pin, early and late, in ps
proc arrival_range {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival of clk at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Each memory clock pin with the clock gate that drives it. The pins are the clock pins of clk that
# belong to macros, and a pin whose driver is no clock gate is left out.
proc memory_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match $::clock_gate_cells [[[$driver getInst] getMaster] getName]]} {
      lappend gates [list [$driver getInst] $iterm]
    }
  }
  return $gates
}

# a cell on the row site beside a macro pin, outside the macro by offset microns
proc place_beside_pin {inst pin offset} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [$pin getAvgXY] found x y
  set macro [[$pin getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set x [expr {[$macro xMin] - round($offset * $units) - $width}]
  } else {
    set x [expr {[$macro xMax] + round($offset * $units)}]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
      set site [$row getSpacing]
      $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
      $inst setOrient [$row getOrient]
      $inst setPlacementStatus PLACED
      return
    }
  }
  error "no row beside [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# insertion and skew of clk at the flops and at the memory clock pins, gated or not
proc report_clock_sinks {corners} {
  set block [ord::get_db_block]
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [[[$block findITerm [get_full_name $pin]] getInst] getMaster]
    if {[string match $::clock_gate_cells [$master getName]]} {
      continue
    } elseif {[$master isBlock]} {
      lappend groups(memories) $pin
    } else {
      lappend groups(registers) $pin
    }
  }
  foreach inst [$block getInsts] {
    if {[string match $::clock_gate_cells [[$inst getMaster] getName]]} {
      lappend groups(gates) [get_pins [$inst getName]/CLK]
    }
  }
  foreach corner $corners {
    set all_early {}
    set all_late {}
    foreach group {registers memories gates} {
      if {![info exists groups($group)]} {
        continue
      }
      set early {}
      set late {}
      foreach pin $groups($group) {
        lassign [arrival_range $pin $corner] first last
        lappend early $first
        lappend late $last
      }
      if {$group ne "gates"} {
        lappend all_early {*}$early
        lappend all_late {*}$late
      }
      puts [format "clock: %s %s %d pins, arrival %.1f to %.1f ps" $corner $group [llength $late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
    set skew [expr {max([tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late], \
      [tcl::mathfunc::max {*}$all_early] - [tcl::mathfunc::min {*}$all_early])}]
    puts [format "clock: %s insertion %.1f ps, skew %.1f ps over registers and memories" $corner \
      [tcl::mathfunc::max {*}$all_late] $skew]
  }
}

# Spare flops are held by dont_touch, so that repair keeps their size and flavor, except while the
# clock tree is built, which must connect them.
proc hold_spare_flops {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_dff* [$inst getName]]} {
      $inst setDoNotTouch $hold
    }
  }
}
