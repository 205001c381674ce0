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

proc open_stage {{corners {ss ff}}} {
  read_corners $corners
  read_db $::env(DB_IN)
  read_sdc $::env(SDC)
  source $::env(KIT)/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_layers
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Behind the tree, port delays count from the registers' mean clock arrival, which the SDC finds from
# the wires of the session. The SDC is therefore read again once they are estimated or extracted.
proc read_sdc_with_tree {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(SDC)
}

proc extract_routed {} {
  extract_parasitics -for_timing -ext_model_file $::env(KIT)/rcx_patterns.rules
}

proc report_stage {stage} {
  foreach {corner side} {ss max ff min ss min} {
    set worst [sta::worst_slack -corner $corner -$side]
    set total [sta::total_negative_slack -corner $corner -$side]
    puts [format "timing: %s %s %s worst %.1f ps total %.1f ps" $stage $corner $side $worst $total]
  }
}

proc save_stage {} {
  write_db $::env(DB_OUT)
  if {[info exists ::env(DEF_OUT)]} {
    write_def $::env(DEF_OUT)
  }
}
