name,figure,value
dvs_tile,bench_crossings_per_window,1
dvs_tile,bench_latency_cycles,49
dvs_tile,bench_workload_end_ns,91186.7
dvs_tile,bench_workload_start_ns,86648
dvs_tile,cell_area_um2,4895.77
dvs_tile,core_area_um2,7337.2
dvs_tile,die_area_um2,7719.54
dvs_tile,excepted_endpoints,0
dvs_tile,exceptions,2
dvs_tile,hold_slack_ns,0.004431
dvs_tile,period_ns,0.891
dvs_tile,power_mw,8.42918
dvs_tile,setup_slack_ns,0.013567
dvs_tile,synth_cells,33941
dvs_tile,timed_endpoints,16190
dvs_tile,wire_length_um,128455
dvs_top,bench_crossings_per_window,1
dvs_top,bench_latency_cycles,49
dvs_top,bench_workload_end_ns,91186.7
dvs_top,bench_workload_start_ns,86648
dvs_top,cell_area_um2,3566.71
dvs_top,core_area_um2,83139.4
dvs_top,die_area_um2,84601.2
dvs_top,excepted_endpoints,0
dvs_top,exceptions,2
dvs_top,hold_slack_ns,0.008532
dvs_top,period_ns,0.891
dvs_top,power_mw,109.119
dvs_top,setup_slack_ns,0.022882
dvs_top,synth_cells,19492
dvs_top,timed_endpoints,14371
dvs_top,wire_length_um,308928
