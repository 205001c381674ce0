create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# The chains do not shift in functional operation.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {lnk_*_req_ready lnk_*_rsp_valid lnk_*_rsp_data[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# neighbours on the clock root
# The link adapters and the NoC port launch and capture at 600 ps at SS, the requirements' insertion
# delay, and at 445 ps at TT and 357 ps at FF. Port delays count from the mean arrival at the block's
# own registers, so the inputs arrive later by the neighbours' lead over that mean, and the outputs
# must hold for it. The output setup budget stays counted from the mean, which is tighter.
set neighbour_arrival {ss 600 tt 445 ff 357}
set register_mean_before_tree {ss 466.4 tt 345.9 ff 277.6}
set session_corners {}
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set session_corners [dict get {slow ss typical tt fast ff} $::env(SIGNOFF_ROLE)]
} elseif {[info commands get_libs] ne ""} {
  foreach library [get_libs *] {
    if {[regexp {_(SS|TT|FF)_} [get_name $library] -> corner]} {
      lappend session_corners [string tolower $corner]
    }
  }
  set session_corners [lsort -unique $session_corners]
}
if {![llength $session_corners]} {
  set session_corners ss
}
set lead {}
foreach corner $session_corners {
  set mean [mean_clock_arrival clk [expr {[llength $session_corners] > 1 ? $corner : ""}]]
  if {$mean == 0.0} {
    set mean [dict get $register_mean_before_tree $corner]
  }
  dict set lead $corner [expr {[dict get $neighbour_arrival $corner] - $mean}]
}
# One delay holds for every corner of a session. Setup is signed off at SS alone, so inputs take the
# SS lead. Outputs take the FF lead, the smaller, because a delay that holds them at FF is about
# twice as long at SS. Sign-off times each corner in a session of its own.
set input_lead [dict get $lead [lindex $session_corners end]]
set output_lead [dict get $lead [lindex $session_corners 0]]
if {[dict exists $lead ss]} {
  set input_lead [dict get $lead ss]
}
if {[dict exists $lead ff]} {
  set output_lead [dict get $lead ff]
}

# chiplet links
set link_inputs [get_ports {lnk_*_req_valid lnk_*_req_data[*] lnk_*_rsp_ready}]
set link_outputs [get_ports {lnk_*_req_ready lnk_*_rsp_valid lnk_*_rsp_data[*]}]
set_input_delay {*}$core -max [expr {555 + $input_lead}] $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 555 $link_outputs
set_output_delay {*}$core -min [expr {-$output_lead}] $link_outputs

# AXI4 manager
set axi_inputs [get_ports {axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid axi_awready axi_wready axi_bresp[*] axi_bvalid}]
set axi_outputs [get_ports {axi_araddr[*] axi_arlen[*] axi_arvalid axi_rready axi_awaddr[*] axi_awlen[*] axi_awvalid axi_wdata[*] axi_wlast axi_wvalid axi_bready}]
set_input_delay {*}$core -max [expr {445 + $input_lead}] $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 445 $axi_outputs
set_output_delay {*}$core -min [expr {-$output_lead}] $axi_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 1600 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 1600 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan, static in this mode
# The last chain is the register port's, on reg_clk, and the others are on clk.
set last [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs [list [get_ports scan_en]]
set core_scan_outputs {}
for {set bit 0} {$bit < $last} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max 2000 [get_ports "scan_in\[$last\]"]
set_input_delay {*}$register -min 0 [get_ports "scan_in\[$last\]"]
set_output_delay {*}$register -max 2000 [get_ports "scan_out\[$last\]"]
set_output_delay {*}$register -min 0 [get_ports "scan_out\[$last\]"]

# resets
# Both are asynchronous, so they take no share of a period and the bound below holds them.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register -max 0 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]

# Both resets are asserted asynchronously and released through two-flop synchronizers, so their paths
# are bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The release passes through the synchronizers, so an asynchronous reset has no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clk and reg_clk are asynchronous. Every crossing goes through a two-flop synchronizer or a request that
# the register bridge holds stable, so its paths are bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the same bound on crossings into the core domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# A crossing is sampled by a synchronizer, so it has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# the same for crossings into the core domain
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
