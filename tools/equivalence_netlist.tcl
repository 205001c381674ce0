# eqcheck compares the placed netlist with scan_en held low, so the scan outputs, which the RTL ties
# low, come off this copy and off the reference.
read_db $::env(DB_IN)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
