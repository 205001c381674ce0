set_thread_count $::env(THREADS)

define_corners ss ff
foreach corner {ss ff} {
  foreach file $::env(LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(DB_IN)
source $::env(KIT)/setRC.tcl

write_verilog $::env(NETLIST_OUT)

# A placed database has no extracted parasitics, so the placement estimate stands in for them and
# is written under a name that says so.
if {[info exists ::env(ESTIMATE_OUT)]} {
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT)
}
