name,figure,value
ppu_slice,bench_sample_latency_cycles,5
ppu_slice,bench_samples_per_kcycle,1000
ppu_slice,bench_samples_per_kcycle_one_bank,501
ppu_slice,cell_area_um2,2199.31
ppu_slice,core_area_um2,6878.03
ppu_slice,die_area_um2,9880.34
ppu_slice,excepted_endpoints,0
ppu_slice,exceptions,2
ppu_slice,hold_slack_ns,0.009965
ppu_slice,period_ns,1.111
ppu_slice,power_mw,25.8079
ppu_slice,setup_slack_ns,0.078682
ppu_slice,synth_cells,12961
ppu_slice,timed_endpoints,12782
ppu_slice,wire_length_um,121228
