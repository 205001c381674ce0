name,figure,value
ppu,bench_lookup_latency_cycles,3
ppu,bench_swap_cycles,4154
ppu,cell_area_um2,5917.88
ppu,core_area_um2,75820.5
ppu,die_area_um2,75820.5
ppu,excepted_endpoints,364
ppu,exceptions,14
ppu,hold_slack_ns,0.010072
ppu,max_delays_ns,1
ppu,period_ns,1
ppu,power_mw,54.8915
ppu,setup_slack_ns,0.012083
ppu,synth_cells,22030
ppu,timed_endpoints,40990
ppu,wire_length_um,353492
ppu_eco2,bench_lookup_latency_cycles,4
ppu_eco2,bench_swap_cycles,4154
ppu_eco2,cell_area_um2,5857.98
ppu_eco2,core_area_um2,75820.5
ppu_eco2,die_area_um2,75820.5
ppu_eco2,excepted_endpoints,364
ppu_eco2,exceptions,14
ppu_eco2,hold_slack_ns,0.008218
ppu_eco2,max_delays_ns,1.111
ppu_eco2,period_ns,1.111
ppu_eco2,power_mw,49.7791
ppu_eco2,setup_slack_ns,0.036108
ppu_eco2,synth_cells,21714
ppu_eco2,timed_endpoints,40994
ppu_eco2,wire_length_um,348880
ppu_slice,bench_sample_latency_cycles,5
ppu_slice,bench_samples_per_kcycle,1000
ppu_slice,bench_samples_per_kcycle_one_bank,501
ppu_slice,cell_area_um2,2247.3
ppu_slice,core_area_um2,9753.67
ppu_slice,die_area_um2,9753.67
ppu_slice,excepted_endpoints,0
ppu_slice,exceptions,2
ppu_slice,hold_slack_ns,0.017668
ppu_slice,period_ns,1
ppu_slice,power_mw,9.78868
ppu_slice,setup_slack_ns,0.028156
ppu_slice,synth_cells,12682
ppu_slice,timed_endpoints,12866
ppu_slice,wire_length_um,127319
