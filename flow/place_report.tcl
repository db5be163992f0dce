# Legal places, timing of the repaired placement, and the placed design as DEF and Verilog
check_placement

set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 200 -format end >> $reports/place_timing.txt

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
