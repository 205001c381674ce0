set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The chains shift throughout this mode.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The counter memories have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# The timing views of the slice leave out the clock's driver, which their model would count into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port faces a top flop beside the slice's west edge, and each side of a port path gets 40% of the period
# (4,000 ps), leaving the other 20% for the wire between the levels and uncertainty.
set budget [expr {0.4 * $period}]

# samples
set_input_delay {*}$outside -max $budget [get_ports {smp_valid smp_page[*] smp_requester[*] smp_home[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_page[*] smp_requester[*] smp_home[*]}]
set_output_delay {*}$outside -max $budget [get_ports smp_ready]
set_output_delay {*}$outside -min 0 [get_ports smp_ready]

# counter reads
set_input_delay {*}$outside -max $budget [get_ports {crd_valid crd_page[*]}]
set_input_delay {*}$outside -min 0 [get_ports {crd_valid crd_page[*]}]
set_output_delay {*}$outside -max $budget [get_ports {crd_ready crd_rvalid crd_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {crd_ready crd_rvalid crd_rdata[*]}]

# epoch and candidate stream
set_input_delay {*}$outside -max $budget [get_ports {epo_req epo_discard cnd_ready}]
set_input_delay {*}$outside -min 0 [get_ports {epo_req epo_discard cnd_ready}]
set_output_delay {*}$outside -max $budget [get_ports {epo_done cnd_valid cnd_page[*] cnd_home[*] cnd_target[*] cnd_key[*] cnd_last}]
set_output_delay {*}$outside -min 0 [get_ports {epo_done cnd_valid cnd_page[*] cnd_home[*] cnd_target[*] cnd_key[*] cnd_last}]

# configuration and events
set_input_delay {*}$outside -max $budget [get_ports {cfg_threshold[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_threshold[*]}]
set_output_delay {*}$outside -max $budget [get_ports {evt_update evt_insert evt_drop}]
set_output_delay {*}$outside -min 0 [get_ports {evt_update evt_insert evt_drop}]

# reset and scan
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
