name,figure,value
sa_tile,bench_cycles,4996
sa_tile,bench_macs_per_cycle,128
sa_tile,bench_workload_end_ns,27511.2
sa_tile,bench_workload_start_ns,12765.6
sa_tile,cell_area_um2,305521
sa_tile,core_area_um2,514390
sa_tile,die_area_um2,526956
sa_tile,excepted_endpoints,0
sa_tile,exceptions,2
sa_tile,hold_slack_ns,0.053049
sa_tile,period_ns,7.2
sa_tile,power_mw,29.2751
sa_tile,setup_slack_ns,0.064217
sa_tile,synth_cells,19727
sa_tile,timed_endpoints,8571
sa_tile,wire_length_um,693283
sa_top,bench_cycles,4996
sa_top,bench_k32_gaps,43
sa_top,bench_k32_macs_per_cycle,84.99
sa_top,bench_macs_per_cycle,128
sa_top,bench_workload_end_ns,27511.2
sa_top,bench_workload_start_ns,12765.6
sa_top,cell_area_um2,862163
sa_top,core_area_um2,8.21765e+06
sa_top,die_area_um2,8.44397e+06
sa_top,excepted_endpoints,260
sa_top,exceptions,12
sa_top,hold_slack_ns,0.084857
sa_top,max_delays_ns,7.2
sa_top,period_ns,7.2
sa_top,power_mw,320.839
sa_top,setup_slack_ns,0.232811
sa_top,synth_cells,32639
sa_top,timed_endpoints,32655
sa_top,wire_length_um,4.42359e+06
