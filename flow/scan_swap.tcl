source flow/open.tcl
open_stage

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Each plain flop becomes its mux-D scan twin of the same drive and threshold voltage. The new
# cell takes the old name and nets; SI stays open until the chains are stitched after placement.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> plain flavour]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr skipped
    continue
  }
  set scan_master [$db findMaster [dict get $scan_cell_pairs $plain]_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $skipped kept off the chains"

save_stage
