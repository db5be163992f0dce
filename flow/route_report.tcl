# Timing on the global routes after their repair, and the routed placement as DEF
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/global_route_timing.txt
report_tns >> $reports/global_route_timing.txt
report_worst_slack -min >> $reports/global_route_timing.txt
report_tns -min >> $reports/global_route_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 1 >> $reports/global_route_timing.txt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $reports/global_route_timing.txt

write_def $::env(RESULTS_DIR)/5_1_grt.def
