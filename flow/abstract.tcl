# The abstract writer bloats the obstructions 23 nm past the north and south edges. That covers the
# outer end of every pin on those edges and leaves a wire of the top no way in along its layer, so
# the top's router stacked vias onto the pins over the obstructions (about 1,000 markers). The
# obstructions are clipped to the outline.
proc write_abstract {file} {
  write_abstract_lef -bloat_occupied_layers $file
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bounds [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
  lassign $bounds left bottom right top
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  set inside 0
  set clipped 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
      set box [list [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
      if {$box ne [list $x1 $y1 $x2 $y2]} {
        incr clipped
      }
      set line "$head[join [lmap value $box {format %g $value}] { }]$tail"
    }
    lappend result $line
  }
  set output [open $file w]
  puts -nonewline $output [join $result "\n"]
  close $output
  puts "views: $file: $clipped obstructions clipped to the outline"
}
