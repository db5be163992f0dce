# Port budgets on the global routes
# The constraints are read again, so that the port delays count from the registers' mean clock
# arrival on the routed tree: the reference register picked after the tree sat 21 ps past the
# mean here, which hid 20 ps of the rpt_ready paths' shortfall from the repair. The port
# registers' leaves are brought near the mean, setup is repaired once more and hold where it
# misses, and the changed nets are routed again.
set ::clock_tree_built 1
source $::env(CSI_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
source flow/port_clock_leaves.tcl
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0 -hold_missed_only
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# Timing on the global routes after their repair, and the routed placement as DEF
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/global_route_timing.txt
report_tns >> $reports/global_route_timing.txt
report_worst_slack -min >> $reports/global_route_timing.txt
report_tns -min >> $reports/global_route_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 1 >> $reports/global_route_timing.txt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $reports/global_route_timing.txt

write_def $::env(RESULTS_DIR)/5_1_grt.def
