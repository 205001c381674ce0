source flow/open.tcl
open_stage {ss}
estimate_parasitics -placement

set period [get_property [get_clocks clk] period]
set uncertainty 33.0
set report [open $::env(REPORT) w]
puts $report "# slice port paths at the top's placement, ss, ideal clocks, placement estimate"
puts $report "# period $period ps"
puts $report "# pin direction top_share_ps slack_ps"

# The top's share of an input path is the arrival at the slice pin. That of an output path is what the
# top takes after the pin, the period less uncertainty less the required time there.
foreach slice [get_cells -filter "ref_name == ppu_slice" *] {
  foreach pin [get_pins -of_objects $slice] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input"} {
      if {[sta::is_clock $pin] || [string match */clk $name]} {
        continue
      }
      with_output_to_variable text {report_arrival -digits 2 $pin}
      if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        puts $report "$name input unconstrained"
        continue
      }
      set share [expr {max($rise, $fall)}]
    } else {
      with_output_to_variable text {report_required -digits 2 $pin}
      if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        puts $report "$name output unconstrained"
        continue
      }
      set share [expr {$period - $uncertainty - min($rise, $fall)}]
    }
    puts $report [format "%s %s %.1f %.1f" $name [get_property $pin direction] $share [get_property $pin slack_max]]
  }
}
close $report
puts "budgets: written to $::env(REPORT)"
