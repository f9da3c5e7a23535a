name,figure,value
sqm_partition,bench_channels,12
sqm_partition,bench_dumps_per_kcycle,46.875
sqm_partition,bench_power_from_ns,47251.9
sqm_partition,bench_power_to_ns,115512
sqm_partition,bench_sample_latency_cycles,7
sqm_partition,bench_weight_update_cycles,1183
sqm_partition,cell_area_um2,829571
sqm_partition,core_area_um2,1.4759e+06
sqm_partition,die_area_um2,1.49671e+06
sqm_partition,excepted_endpoints,0
sqm_partition,exceptions,4
sqm_partition,hold_slack_ns,0.087734
sqm_partition,period_ns,6.666
sqm_partition,power_mw,38.7503
sqm_partition,setup_slack_ns,0.390396
sqm_partition,synth_cells,31046
sqm_partition,timed_endpoints,73593
sqm_partition,wire_length_um,2.10565e+06
sqm_top,bench_channels,12
sqm_top,bench_dumps_per_kcycle,46.875
sqm_top,bench_power_from_ns,47251.9
sqm_top,bench_power_to_ns,115512
sqm_top,bench_sample_latency_cycles,7
sqm_top,bench_weight_update_cycles,1183
sqm_top,cell_area_um2,1.53882e+06
sqm_top,core_area_um2,8.96881e+06
sqm_top,die_area_um2,9.10299e+06
sqm_top,dump_throughput_ratio,1
sqm_top,excepted_endpoints,27890
sqm_top,exceptions,17
sqm_top,hold_slack_ns,0.055483
sqm_top,max_delays_ns,46.666
sqm_top,period_ns,6.666
sqm_top,power_mw,257.542
sqm_top,setup_slack_ns,0.057837
sqm_top,synth_cells,63500
sqm_top,timed_endpoints,124158
sqm_top,wire_length_um,5.15328e+06
