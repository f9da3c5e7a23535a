name,figure,value
sqm24_partition,bench_channels,24
sqm24_partition,bench_dumps_per_kcycle,93.75
sqm24_partition,bench_mbist_from_ns,223332
sqm24_partition,bench_mbist_to_ns,239982
sqm24_partition,bench_power_from_ns,75229.1
sqm24_partition,bench_power_to_ns,143489
sqm24_partition,bench_sample_latency_cycles,7
sqm24_partition,bench_shift_from_ns,199980
sqm24_partition,bench_shift_to_ns,443980
sqm24_partition,bench_weight_update_cycles,1183
sqm24_partition,cell_area_um2,1.52777e+06
sqm24_partition,core_area_um2,2.976e+06
sqm24_partition,die_area_um2,3.00546e+06
sqm24_partition,excepted_endpoints,0
sqm24_partition,exceptions,4
sqm24_partition,hold_slack_ns,0.083085
sqm24_partition,period_ns,6.666
sqm24_partition,power_mw,94.5458
sqm24_partition,setup_slack_ns,0.580629
sqm24_partition,synth_cells,59683
sqm24_partition,timed_endpoints,136119
sqm24_partition,wire_length_um,4.12628e+06
sqm24_top,bench_channels,24
sqm24_top,bench_dumps_per_kcycle,93.75
sqm24_top,bench_mbist_from_ns,223332
sqm24_top,bench_mbist_to_ns,239982
sqm24_top,bench_power_from_ns,75229.1
sqm24_top,bench_power_to_ns,143489
sqm24_top,bench_sample_latency_cycles,7
sqm24_top,bench_shift_from_ns,199980
sqm24_top,bench_shift_to_ns,443980
sqm24_top,bench_weight_update_cycles,1183
sqm24_top,cell_area_um2,1.59415e+06
sqm24_top,core_area_um2,1.54608e+07
sqm24_top,die_area_um2,1.56368e+07
sqm24_top,dump_throughput_ratio,1
sqm24_top,excepted_endpoints,10276
sqm24_top,exceptions,20
sqm24_top,hold_slack_ns,0.094437
sqm24_top,max_delays_ns,66.666
sqm24_top,period_ns,6.666
sqm24_top,power_mw,487.913
sqm24_top,setup_slack_ns,0.053034
sqm24_top,synth_cells,64337
sqm24_top,timed_endpoints,97065
sqm24_top,wire_length_um,5.55322e+06
sqm_partition,bench_channels,12
sqm_partition,bench_dumps_per_kcycle,46.875
sqm_partition,bench_mbist_from_ns,204692
sqm_partition,bench_mbist_to_ns,221342
sqm_partition,bench_power_from_ns,52751.4
sqm_partition,bench_power_to_ns,121011
sqm_partition,bench_sample_latency_cycles,7
sqm_partition,bench_shift_from_ns,127980
sqm_partition,bench_shift_to_ns,371980
sqm_partition,bench_weight_update_cycles,1183
sqm_partition,cell_area_um2,816228
sqm_partition,core_area_um2,1.58438e+06
sqm_partition,die_area_um2,1.60596e+06
sqm_partition,excepted_endpoints,0
sqm_partition,exceptions,4
sqm_partition,hold_slack_ns,0.090055
sqm_partition,period_ns,6.666
sqm_partition,power_mw,49.3225
sqm_partition,setup_slack_ns,0.495836
sqm_partition,synth_cells,31744
sqm_partition,timed_endpoints,74376
sqm_partition,wire_length_um,2.06915e+06
sqm_top,bench_channels,12
sqm_top,bench_dumps_per_kcycle,46.875
sqm_top,bench_mbist_from_ns,204692
sqm_top,bench_mbist_to_ns,221342
sqm_top,bench_power_from_ns,52751.4
sqm_top,bench_power_to_ns,121011
sqm_top,bench_sample_latency_cycles,7
sqm_top,bench_shift_from_ns,127980
sqm_top,bench_shift_to_ns,371980
sqm_top,bench_weight_update_cycles,1183
sqm_top,cell_area_um2,1.55405e+06
sqm_top,core_area_um2,9.72933e+06
sqm_top,die_area_um2,9.86907e+06
sqm_top,dump_throughput_ratio,1
sqm_top,excepted_endpoints,10270
sqm_top,exceptions,20
sqm_top,hold_slack_ns,0.050421
sqm_top,max_delays_ns,66.666
sqm_top,period_ns,6.666
sqm_top,power_mw,302.465
sqm_top,setup_slack_ns,0.197908
sqm_top,synth_cells,64304
sqm_top,timed_endpoints,97065
sqm_top,wire_length_um,5.13518e+06
