name,figure,value
graupel_pbc,bench_code_bits_mean,27.75
graupel_pbc,bench_cycles,4865
graupel_pbc,bench_entries_per_cycle,8
graupel_pbc,bench_entry_latency_max_cycles,10
graupel_pbc,bench_even_sweep_entries_per_cycle,7.902
graupel_pbc,bench_even_sweep_min_entries_per_cycle,7.792
graupel_pbc,bench_even_sweep_wide_entries_per_cycle,7.792
graupel_pbc,bench_workload_window_end_ns,3456
graupel_pbc,bench_workload_window_start_ns,956
graupel_pbc,cell_area_um2,6401.04
graupel_pbc,core_area_um2,110341
graupel_pbc,die_area_um2,111862
graupel_pbc,excepted_endpoints,1398
graupel_pbc,exceptions,27
graupel_pbc,hold_slack_ns,0.00313
graupel_pbc,max_delays_ns,26
graupel_pbc,multicycles,9
graupel_pbc,period_ns,1
graupel_pbc,power_mw,239.9
graupel_pbc,setup_slack_ns,0.009882
graupel_pbc,synth_cells,32787
graupel_pbc,timed_endpoints,75585
graupel_pbc,wire_length_um,491257
pbc_slice,bench_code_bits_mean,27.75
pbc_slice,bench_cycles,4865
pbc_slice,bench_entries_per_cycle,8
pbc_slice,bench_entry_latency_max_cycles,10
pbc_slice,bench_workload_window_end_ns,3456
pbc_slice,bench_workload_window_start_ns,956
pbc_slice,cell_area_um2,3225.72
pbc_slice,core_area_um2,8661.69
pbc_slice,die_area_um2,9069.93
pbc_slice,excepted_endpoints,16
pbc_slice,exceptions,16
pbc_slice,hold_slack_ns,0.006556
pbc_slice,multicycles,9
pbc_slice,period_ns,1
pbc_slice,power_mw,27.8402
pbc_slice,setup_slack_ns,0.063204
pbc_slice,synth_cells,18276
pbc_slice,timed_endpoints,25975
pbc_slice,wire_length_um,117287
