# The partial blockages that hold the fullest logic regions at 55% serve global placement only:
# legalizing counts them as full, and the taps and edge cells under them would fail its check.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

source flow/scan_enable_rebuild.tcl

# Spare cells go in after the chains and the scan enable tree, which leave them out, and before
# legalizing and the clock tree
source flow/spare_cells.tcl

# Global placement leaves cells over the SRAM pin edges, where no row is, and legalizing moves them
# up to 90 um down into the band. We legalize before repair, so that it times the places that stay.
detailed_placement

# Timing at global placement, before repair, clocks ideal
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/global_place_timing.txt
report_tns >> $reports/global_place_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $reports/global_place_timing.txt

# Constraint gaps stop the flow: an unconstrained endpoint, a register without a clock, a loop
check_setup -verbose > $reports/global_place_check_setup.txt
set setup_file [open $reports/global_place_check_setup.txt]
set setup_text [read $setup_file]
close $setup_file
if {[regexp -line {^Warning.*(unconstrained|unclocked|no clock|loop).*$} $setup_text line]} {
    error "constraint check after global placement: $line"
}
