source flow/open.tcl
open_stage
set block [ord::get_db_block]
set problems 0

# timing set-up
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks

# macros inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro [$inst getName] lies outside the core"
    incr problems
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "check: macro [$inst getName] is off the manufacturing grid"
    incr problems
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "check: macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    incr problems
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr problems
    }
  }
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "check: supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      incr problems
    }
  }
}

puts "check: [llength $macros] macros, $problems problems"

if {[info exists ::env(DEF_OUT)]} {
  write_def $::env(DEF_OUT)
}
