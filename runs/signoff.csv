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
sa_tile,power_mw,29.272
sa_tile,setup_slack_ns,0.064217
sa_tile,synth_cells,19727
sa_tile,timed_endpoints,8571
sa_tile,wire_length_um,693283
