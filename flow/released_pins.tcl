read_db $::env(DB_IN)
write_pin_placement $::env(PINS_OUT).all

# The supply pins come from the power grid, so only signal pins are kept.
set block [ord::get_db_block]
set input [open $::env(PINS_OUT).all]
set output [open $::env(PINS_OUT) w]
set pins 0
foreach line [split [read $input] "\n"] {
  if {[regexp {^place_pin -pin_name (\S+)} $line -> name]} {
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
  }
  puts $output $line
}
close $input
close $output
file delete $::env(PINS_OUT).all
puts "pins: $pins signal pins of release 1.0 written to $::env(PINS_OUT)"
