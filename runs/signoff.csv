name,figure,value
cmc_dir,bench_cycles,9227
cmc_dir,bench_dir_requests_per_kcycle,1000
cmc_dir,bench_inval_round_trip_cycles,6
cmc_dir,bench_lookups_mixed_per_kcycle,730
cmc_dir,bench_lookups_per_kcycle,1000
cmc_dir,cell_area_um2,4544.97
cmc_dir,core_area_um2,13921.6
cmc_dir,die_area_um2,14436
cmc_dir,excepted_endpoints,0
cmc_dir,exceptions,2
cmc_dir,hold_slack_ns,0.009398
cmc_dir,period_ns,1.111
cmc_dir,power_mw,37.2
cmc_dir,setup_slack_ns,0.001379
cmc_dir,synth_cells,28059
cmc_dir,timed_endpoints,19652
cmc_dir,wire_length_um,280681
cmc_slice,bench_cycles,9227
cmc_slice,bench_dir_requests_per_kcycle,1000
cmc_slice,bench_inval_round_trip_cycles,6
cmc_slice,bench_lookups_mixed_per_kcycle,730
cmc_slice,bench_lookups_per_kcycle,1000
cmc_slice,cell_area_um2,3611.7
cmc_slice,core_area_um2,13924.4
cmc_slice,die_area_um2,14453
cmc_slice,excepted_endpoints,0
cmc_slice,exceptions,2
cmc_slice,hold_slack_ns,0.006736
cmc_slice,period_ns,1.111
cmc_slice,power_mw,31.7912
cmc_slice,setup_slack_ns,0.021066
cmc_slice,synth_cells,22530
cmc_slice,timed_endpoints,18462
cmc_slice,wire_length_um,198731
cmc_top,bench_cycles,9227
cmc_top,bench_dir_requests_per_kcycle,1000
cmc_top,bench_inval_round_trip_cycles,6
cmc_top,bench_lookups_mixed_per_kcycle,730
cmc_top,bench_lookups_per_kcycle,1000
cmc_top,cell_area_um2,1855.47
cmc_top,core_area_um2,129564
cmc_top,die_area_um2,130353
cmc_top,excepted_endpoints,0
cmc_top,exceptions,4
cmc_top,hold_slack_ns,0.005915
cmc_top,period_ns,1.111
cmc_top,power_mw,172.15
cmc_top,setup_slack_ns,0.010584
cmc_top,synth_cells,4429
cmc_top,timed_endpoints,19800
cmc_top,wire_length_um,412191
