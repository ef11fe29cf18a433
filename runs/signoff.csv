name,figure,value
dfs,bench_bin_interval_cycles,2
dfs,bench_burst_interval_cycles,5
dfs,bench_latency_cycles,2140
dfs,bench_latency_spread_cycles,0
dfs,cell_area_um2,17426.7
dfs,core_area_um2,61847.1
dfs,die_area_um2,62990.8
dfs,excepted_endpoints,2728
dfs,exceptions,12
dfs,hold_slack_ns,0.007371
dfs,max_delays_ns,10.694
dfs,period_ns,0.694
dfs,power_mw,276.524
dfs,setup_slack_ns,0.020883
dfs,synth_cells,81499
dfs,timed_endpoints,116977
dfs,wire_length_um,736557
dfs_eco,bench_bin_interval_cycles,2
dfs_eco,bench_burst_interval_cycles,5
dfs_eco,bench_latency_cycles,2140
dfs_eco,bench_latency_spread_cycles,0
dfs_eco,cell_area_um2,17426.6
dfs_eco,core_area_um2,61847.1
dfs_eco,die_area_um2,62990.8
dfs_eco,excepted_endpoints,2728
dfs_eco,exceptions,12
dfs_eco,hold_slack_ns,0.007246
dfs_eco,max_delays_ns,10.694
dfs_eco,period_ns,0.694
dfs_eco,power_mw,277.12
dfs_eco,setup_slack_ns,0.016219
dfs_eco,synth_cells,81482
dfs_eco,timed_endpoints,116977
dfs_eco,wire_length_um,736565
dfs_metal,bench_bin_interval_cycles,2
dfs_metal,bench_burst_interval_cycles,5
dfs_metal,bench_latency_cycles,2140
dfs_metal,bench_latency_spread_cycles,0
dfs_metal,cell_area_um2,17293.6
dfs_metal,core_area_um2,61847.1
dfs_metal,die_area_um2,62990.8
dfs_metal,excepted_endpoints,2726
dfs_metal,exceptions,12
dfs_metal,hold_slack_ns,0.004309
dfs_metal,max_delays_ns,10.694
dfs_metal,period_ns,0.694
dfs_metal,power_mw,275.164
dfs_metal,setup_slack_ns,0.017244
dfs_metal,synth_cells,80444
dfs_metal,timed_endpoints,116077
dfs_metal,wire_length_um,725956
dfs_mlo,bench_bin_interval_cycles,2
dfs_mlo,bench_burst_interval_cycles,5
dfs_mlo,bench_latency_cycles,2140
dfs_mlo,bench_latency_spread_cycles,0
dfs_mlo,cell_area_um2,17175.6
dfs_mlo,core_area_um2,61847.1
dfs_mlo,die_area_um2,62990.8
dfs_mlo,excepted_endpoints,2726
dfs_mlo,exceptions,12
dfs_mlo,hold_slack_ns,0.004382
dfs_mlo,max_delays_ns,10.694
dfs_mlo,period_ns,0.694
dfs_mlo,power_mw,275.162
dfs_mlo,setup_slack_ns,0.02059
dfs_mlo,synth_cells,80419
dfs_mlo,timed_endpoints,116077
dfs_mlo,wire_length_um,724860
dfs_spare,bench_bin_interval_cycles,2
dfs_spare,bench_burst_interval_cycles,5
dfs_spare,bench_latency_cycles,2140
dfs_spare,bench_latency_spread_cycles,0
dfs_spare,cell_area_um2,17293.6
dfs_spare,core_area_um2,61847.1
dfs_spare,die_area_um2,62990.8
dfs_spare,excepted_endpoints,2726
dfs_spare,exceptions,12
dfs_spare,hold_slack_ns,0.00438
dfs_spare,max_delays_ns,10.694
dfs_spare,period_ns,0.694
dfs_spare,power_mw,275.163
dfs_spare,setup_slack_ns,0.020582
dfs_spare,synth_cells,80419
dfs_spare,timed_endpoints,116077
dfs_spare,wire_length_um,725341
