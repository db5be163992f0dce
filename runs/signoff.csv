name,figure,value
csi,bench_lanes,4
csi,bench_report_latency_cycles,14238
csi,cell_area_um2,12653.7
csi,core_area_um2,40679.1
csi,die_area_um2,44327.3
csi,excepted_endpoints,28312
csi,exceptions,14
csi,hold_slack_ns,0.001522
csi,max_delays_ns,15
csi,period_ns,1
csi,power_mw,70.7927
csi,report_latency_at_8_lanes,7119
csi,setup_slack_ns,0.17163
csi,synth_cells,63464
csi,timed_endpoints,73994
csi,wire_length_um,693527
csi8,bench_lanes,8
csi8,bench_report_latency_cycles,7234
csi8,cell_area_um2,14594.1
csi8,core_area_um2,44828.5
csi8,die_area_um2,45847.2
csi8,excepted_endpoints,32232
csi8,exceptions,14
csi8,hold_slack_ns,0.004896
csi8,max_delays_ns,15
csi8,period_ns,1
csi8,power_mw,82.3158
csi8,setup_slack_ns,0.025789
csi8,synth_cells,76961
csi8,timed_endpoints,83785
csi8,wire_length_um,895687
csi_eco2,bench_lanes,4
csi_eco2,bench_report_latency_cycles,14238
csi_eco2,cell_area_um2,12562.6
csi_eco2,core_area_um2,40679.1
csi_eco2,die_area_um2,44327.3
csi_eco2,excepted_endpoints,28310
csi_eco2,exceptions,14
csi_eco2,hold_slack_ns,0.005886
csi_eco2,max_delays_ns,15
csi_eco2,period_ns,1
csi_eco2,power_mw,70.467
csi_eco2,report_latency_at_8_lanes,7119
csi_eco2,setup_slack_ns,0.171345
csi_eco2,synth_cells,62671
csi_eco2,timed_endpoints,73989
csi_eco2,wire_length_um,703762
csi_eco2_fast,bench_lanes,4
csi_eco2_fast,bench_report_latency_cycles,14238
csi_eco2_fast,cell_area_um2,12562.6
csi_eco2_fast,core_area_um2,40679.1
csi_eco2_fast,die_area_um2,44327.3
csi_eco2_fast,excepted_endpoints,28310
csi_eco2_fast,exceptions,14
csi_eco2_fast,hold_slack_ns,0.005886
csi_eco2_fast,max_delays_ns,14.833
csi_eco2_fast,period_ns,0.833
csi_eco2_fast,power_mw,84.0364
csi_eco2_fast,report_latency_at_8_lanes,7119
csi_eco2_fast,setup_slack_ns,0.004346
csi_eco2_fast,synth_cells,62671
csi_eco2_fast,timed_endpoints,73989
csi_eco2_fast,wire_length_um,703762
csi_fast,bench_lanes,4
csi_fast,bench_report_latency_cycles,14238
csi_fast,cell_area_um2,12653.7
csi_fast,core_area_um2,40679.1
csi_fast,die_area_um2,44327.3
csi_fast,excepted_endpoints,28312
csi_fast,exceptions,14
csi_fast,hold_slack_ns,0.001522
csi_fast,max_delays_ns,14.833
csi_fast,period_ns,0.833
csi_fast,power_mw,84.4307
csi_fast,report_latency_at_8_lanes,7119
csi_fast,setup_slack_ns,0.00463
csi_fast,synth_cells,63464
csi_fast,timed_endpoints,73994
csi_fast,wire_length_um,693527
csi_reduced,bench_lanes,4
csi_reduced,bench_report_latency_cycles,14238
csi_reduced,cell_area_um2,12653.7
csi_reduced,core_area_um2,40679.1
csi_reduced,die_area_um2,41667.7
csi_reduced,excepted_endpoints,28312
csi_reduced,exceptions,14
csi_reduced,hold_slack_ns,0.001276
csi_reduced,max_delays_ns,15
csi_reduced,period_ns,1
csi_reduced,power_mw,70.7933
csi_reduced,report_latency_at_8_lanes,7119
csi_reduced,setup_slack_ns,0.1712
csi_reduced,synth_cells,63464
csi_reduced,timed_endpoints,73994
csi_reduced,wire_length_um,692580
csi_reduced_eco2,bench_lanes,4
csi_reduced_eco2,bench_report_latency_cycles,14238
csi_reduced_eco2,cell_area_um2,12562.6
csi_reduced_eco2,core_area_um2,40679.1
csi_reduced_eco2,die_area_um2,41667.7
csi_reduced_eco2,excepted_endpoints,28310
csi_reduced_eco2,exceptions,14
csi_reduced_eco2,hold_slack_ns,0.00712
csi_reduced_eco2,max_delays_ns,15
csi_reduced_eco2,period_ns,1
csi_reduced_eco2,power_mw,70.4669
csi_reduced_eco2,report_latency_at_8_lanes,7119
csi_reduced_eco2,setup_slack_ns,0.170933
csi_reduced_eco2,synth_cells,62671
csi_reduced_eco2,timed_endpoints,73989
csi_reduced_eco2,wire_length_um,702760
csi_reduced_eco2_fast,bench_lanes,4
csi_reduced_eco2_fast,bench_report_latency_cycles,14238
csi_reduced_eco2_fast,cell_area_um2,12562.6
csi_reduced_eco2_fast,core_area_um2,40679.1
csi_reduced_eco2_fast,die_area_um2,41667.7
csi_reduced_eco2_fast,excepted_endpoints,28310
csi_reduced_eco2_fast,exceptions,14
csi_reduced_eco2_fast,hold_slack_ns,0.00712
csi_reduced_eco2_fast,max_delays_ns,14.833
csi_reduced_eco2_fast,period_ns,0.833
csi_reduced_eco2_fast,power_mw,84.0363
csi_reduced_eco2_fast,report_latency_at_8_lanes,7119
csi_reduced_eco2_fast,setup_slack_ns,0.003933
csi_reduced_eco2_fast,synth_cells,62671
csi_reduced_eco2_fast,timed_endpoints,73989
csi_reduced_eco2_fast,wire_length_um,702760
csi_reduced_fast,bench_lanes,4
csi_reduced_fast,bench_report_latency_cycles,14238
csi_reduced_fast,cell_area_um2,12653.7
csi_reduced_fast,core_area_um2,40679.1
csi_reduced_fast,die_area_um2,41667.7
csi_reduced_fast,excepted_endpoints,28312
csi_reduced_fast,exceptions,14
csi_reduced_fast,hold_slack_ns,0.001276
csi_reduced_fast,max_delays_ns,14.833
csi_reduced_fast,period_ns,0.833
csi_reduced_fast,power_mw,84.4314
csi_reduced_fast,report_latency_at_8_lanes,7119
csi_reduced_fast,setup_slack_ns,0.0042
csi_reduced_fast,synth_cells,63464
csi_reduced_fast,timed_endpoints,73994
csi_reduced_fast,wire_length_um,692580
