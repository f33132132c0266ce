name,figure,value
uop_merge,bench_pairs_uops_per_cycle,6.125
uop_merge,bench_pattern_116_uops_per_cycle,8
uop_merge,bench_pattern_2751_uops_per_cycle,8
uop_merge,bench_pattern_332_uops_per_cycle,8
uop_merge,bench_storm_recovery_uops_per_cycle,8
uop_merge,bench_uops_per_cycle,8
uop_merge,bench_workload_end_ns,3438.4
uop_merge,bench_workload_start_ns,222.4
uop_merge,cell_area_um2,2094.48
uop_merge,core_area_um2,88957
uop_merge,die_area_um2,90397.4
uop_merge,excepted_endpoints,356
uop_merge,exceptions,16
uop_merge,hold_slack_ns,0.008465
uop_merge,max_delays_ns,11.0714
uop_merge,period_ns,1.0714
uop_merge,power_mw,407.63
uop_merge,setup_slack_ns,0.033667
uop_merge,synth_cells,10092
uop_merge,timed_endpoints,10260
uop_merge,wire_length_um,478306
uop_queue,bench_pairs_uops_per_cycle,6.125
uop_queue,bench_pattern_116_uops_per_cycle,8
uop_queue,bench_pattern_2751_uops_per_cycle,8
uop_queue,bench_pattern_332_uops_per_cycle,8
uop_queue,bench_storm_recovery_uops_per_cycle,8
uop_queue,bench_uops_per_cycle,8
uop_queue,bench_workload_end_ns,3438.4
uop_queue,bench_workload_start_ns,222.4
uop_queue,cell_area_um2,1810.11
uop_queue,core_area_um2,6833.94
uop_queue,die_area_um2,7188.48
uop_queue,excepted_endpoints,0
uop_queue,exceptions,2
uop_queue,hold_slack_ns,0.007994
uop_queue,period_ns,1.0714
uop_queue,power_mw,49.5249
uop_queue,setup_slack_ns,0.046257
uop_queue,synth_cells,11569
uop_queue,timed_endpoints,9670
uop_queue,wire_length_um,127336
