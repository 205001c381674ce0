set period 1000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The chains do not shift in functional operation.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets are fractions of the period and count from the mean clock arrival at the slice's registers.
# Each is the largest top's share of the path over the top's placements, with 10% of the period added
# for the tree and routing, rounded up to a whole percent and never under 40%. They are set one by one,
# because a loop variable here would overwrite a flow script's own.
set budget(samples_in) [expr {0.59 * $period}]
set budget(samples_out) [expr {0.74 * $period}]
set budget(reads_in) [expr {0.52 * $period}]
set budget(reads_ready) [expr {0.71 * $period}]
set budget(reads_data) [expr {0.47 * $period}]
set budget(epoch_in) [expr {0.51 * $period}]
set budget(epoch_out) [expr {0.77 * $period}]
set budget(candidates_in) [expr {0.51 * $period}]
set budget(candidates_control) [expr {0.77 * $period}]
set budget(candidates_data) [expr {0.50 * $period}]
set budget(configuration_in) [expr {0.53 * $period}]
set budget(events_out) [expr {0.57 * $period}]
set budget(reset_in) [expr {0.66 * $period}]
set budget(scan_in) [expr {0.40 * $period}]
set budget(scan_out) [expr {0.40 * $period}]

# samples
set_input_delay {*}$outside -max $budget(samples_in) [get_ports {smp_valid smp_page[*] smp_requester[*] smp_home[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_page[*] smp_requester[*] smp_home[*]}]
set_output_delay {*}$outside -max $budget(samples_out) [get_ports smp_ready]
set_output_delay {*}$outside -min 0 [get_ports smp_ready]

# counter reads
set_input_delay {*}$outside -max $budget(reads_in) [get_ports {crd_valid crd_page[*]}]
set_input_delay {*}$outside -min 0 [get_ports {crd_valid crd_page[*]}]
set_output_delay {*}$outside -max $budget(reads_ready) [get_ports {crd_ready crd_rvalid}]
set_output_delay {*}$outside -max $budget(reads_data) [get_ports {crd_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {crd_ready crd_rvalid crd_rdata[*]}]

# epoch and candidate stream
set_input_delay {*}$outside -max $budget(epoch_in) [get_ports {epo_req epo_discard}]
set_input_delay {*}$outside -max $budget(candidates_in) [get_ports cnd_ready]
set_input_delay {*}$outside -min 0 [get_ports {epo_req epo_discard cnd_ready}]
set_output_delay {*}$outside -max $budget(epoch_out) [get_ports epo_done]
set_output_delay {*}$outside -max $budget(candidates_control) [get_ports {cnd_valid cnd_last}]
set_output_delay {*}$outside -max $budget(candidates_data) [get_ports {cnd_page[*] cnd_home[*] cnd_target[*] cnd_key[*]}]
set_output_delay {*}$outside -min 0 [get_ports {epo_done cnd_valid cnd_page[*] cnd_home[*] cnd_target[*] cnd_key[*] cnd_last}]

# configuration and events
set_input_delay {*}$outside -max $budget(configuration_in) [get_ports {cfg_threshold[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_threshold[*]}]
set_output_delay {*}$outside -max $budget(events_out) [get_ports {evt_update evt_insert evt_drop}]
set_output_delay {*}$outside -min 0 [get_ports {evt_update evt_insert evt_drop}]

# reset and scan
set_input_delay {*}$outside -max $budget(reset_in) [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max $budget(scan_in) [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget(scan_out) [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
