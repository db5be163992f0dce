name,figure,value
csi,bench_lanes,4
csi,bench_report_latency_cycles,14238
csi,cell_area_um2,12161.7
csi,core_area_um2,40679.1
csi,die_area_um2,44327.3
csi,excepted_endpoints,28122
csi,exceptions,10
csi,hold_slack_ns,0.010247
csi,max_delays_ns,15
csi,period_ns,1
csi,power_mw,114.021
csi,report_latency_at_8_lanes,7119
csi,setup_slack_ns,0.032094
csi,synth_cells,63946
csi,timed_endpoints,59857
csi,wire_length_um,742825
