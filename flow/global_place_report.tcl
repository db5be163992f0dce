# After global placement: legal places, timing at the slow corner, the constraint checks that stop
# the flow, and the placed design as DEF and Verilog.

# Legal places, so that the keep-outs, taps and densities are judged on cells that stay put
detailed_placement
check_placement

# Timing at the slow corner, clocks ideal
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/global_place_timing.txt
report_tns >> $reports/global_place_timing.txt
report_worst_slack -min >> $reports/global_place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $reports/global_place_timing.txt
report_checks -path_delay max -group_path_count 200 -format end >> $reports/global_place_timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/global_place_timing.txt

# Constraint gaps stop the flow: an unconstrained endpoint, a register without a clock, a loop
check_setup -verbose > $reports/global_place_check_setup.txt
set setup_file [open $reports/global_place_check_setup.txt]
set setup_text [read $setup_file]
close $setup_file
if {[regexp -line {^Warning.*(unconstrained|unclocked|no clock|loop).*$} $setup_text line]} {
    error "constraint check after global placement: $line"
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_3_place_gp.v
