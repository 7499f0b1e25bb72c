name,figure,value
cmc_slice,bench_cycles,9455
cmc_slice,bench_dir_requests_per_kcycle,1000
cmc_slice,bench_inval_round_trip_cycles,6
cmc_slice,bench_lookups_mixed_per_kcycle,727
cmc_slice,bench_lookups_per_kcycle,1000
cmc_slice,cell_area_um2,3839.58
cmc_slice,core_area_um2,13662.6
cmc_slice,die_area_um2,14186.3
cmc_slice,excepted_endpoints,0
cmc_slice,exceptions,2
cmc_slice,hold_slack_ns,0.011547
cmc_slice,period_ns,1.111
cmc_slice,power_mw,31.7133
cmc_slice,setup_slack_ns,0.018141
cmc_slice,synth_cells,23014
cmc_slice,timed_endpoints,18238
cmc_slice,wire_length_um,191910
