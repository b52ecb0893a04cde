name,figure,value
pbc_slice,bench_code_bits_mean,27.75
pbc_slice,bench_cycles,4865
pbc_slice,bench_entries_per_cycle,8
pbc_slice,bench_entry_latency_max_cycles,10
pbc_slice,bench_workload_window_end_ns,3456
pbc_slice,bench_workload_window_start_ns,956
pbc_slice,cell_area_um2,3133.05
pbc_slice,core_area_um2,8661.69
pbc_slice,die_area_um2,9069.93
pbc_slice,excepted_endpoints,16
pbc_slice,exceptions,16
pbc_slice,hold_slack_ns,0.010836
pbc_slice,multicycles,9
pbc_slice,period_ns,1
pbc_slice,power_mw,27.6272
pbc_slice,setup_slack_ns,0.088834
pbc_slice,synth_cells,18163
pbc_slice,timed_endpoints,25777
pbc_slice,wire_length_um,115555
