name,figure,value
csi,bench_lanes,4
csi,bench_report_latency_cycles,14238
csi,cell_area_um2,12161.7
csi,core_area_um2,40679.1
csi,die_area_um2,44327.3
csi,excepted_endpoints,28186
csi,exceptions,14
csi,hold_slack_ns,0.010247
csi,max_delays_ns,15
csi,period_ns,1
csi,power_mw,114.021
csi,report_latency_at_8_lanes,7119
csi,setup_slack_ns,0.032094
csi,synth_cells,63946
csi,timed_endpoints,73784
csi,wire_length_um,742825
csi_eco1,bench_lanes,4
csi_eco1,bench_report_latency_cycles,14238
csi_eco1,cell_area_um2,12171.2
csi_eco1,core_area_um2,40679.1
csi_eco1,die_area_um2,44327.3
csi_eco1,excepted_endpoints,28222
csi_eco1,exceptions,14
csi_eco1,hold_slack_ns,0.009905
csi_eco1,max_delays_ns,15
csi_eco1,period_ns,1
csi_eco1,power_mw,114.047
csi_eco1,report_latency_at_8_lanes,7119
csi_eco1,setup_slack_ns,0.032058
csi_eco1,synth_cells,64353
csi_eco1,timed_endpoints,73858
csi_eco1,wire_length_um,745512
csi_reduced,bench_lanes,4
csi_reduced,bench_report_latency_cycles,14238
csi_reduced,cell_area_um2,12161.7
csi_reduced,core_area_um2,40679.1
csi_reduced,die_area_um2,41667.7
csi_reduced,excepted_endpoints,28186
csi_reduced,exceptions,14
csi_reduced,hold_slack_ns,0.010266
csi_reduced,max_delays_ns,15
csi_reduced,period_ns,1
csi_reduced,power_mw,114.026
csi_reduced,report_latency_at_8_lanes,7119
csi_reduced,setup_slack_ns,0.032094
csi_reduced,synth_cells,63946
csi_reduced,timed_endpoints,73784
csi_reduced,wire_length_um,742085
csi_reduced_eco1,bench_lanes,4
csi_reduced_eco1,bench_report_latency_cycles,14238
csi_reduced_eco1,cell_area_um2,12171.1
csi_reduced_eco1,core_area_um2,40679.1
csi_reduced_eco1,die_area_um2,41667.7
csi_reduced_eco1,excepted_endpoints,28222
csi_reduced_eco1,exceptions,14
csi_reduced_eco1,hold_slack_ns,0.010038
csi_reduced_eco1,max_delays_ns,15
csi_reduced_eco1,period_ns,1
csi_reduced_eco1,power_mw,114.051
csi_reduced_eco1,report_latency_at_8_lanes,7119
csi_reduced_eco1,setup_slack_ns,0.032063
csi_reduced_eco1,synth_cells,64353
csi_reduced_eco1,timed_endpoints,73858
csi_reduced_eco1,wire_length_um,744783
