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
}

proc save_stage {} {
  write_db $::env(DB_OUT)
  if {[info exists ::env(DEF_OUT)]} {
    write_def $::env(DEF_OUT)
  }
}
