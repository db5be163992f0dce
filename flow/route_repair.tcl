# Repair on the router's wires
# Without it, a base layout missed setup at 833 ps by 0.3 ps at sign-off in a lane's multiplier,
# which no earlier repair saw on estimated wires. So the routed design is extracted here, and where
# setup or hold misses it is repaired as an ECO on the routed database, in rounds that route only
# the changed nets again. The database before the repair is kept.
set reports $::env(REPORTS_DIR)
set ::summary [open $reports/route_repair.txt w]

proc note {line} {
    puts "route repair: $line"
    puts $::summary $line
    flush $::summary
}

source flow/route_rounds.tcl

write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(CSI_FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners routed

set rounds 3
set ::rerouted {}
if {[timing_met]} {
    note "timing met on the extracted wires, no repair"
} else {
    keep_clock_tree $block
    for {set round 1} {$round <= $rounds} {incr round} {
        repair_round $block $round $reports/route_repair_drc_$round.rpt $reports/route_repair_congestion_$round.rpt 0 {} {}
        if {[timing_met]} break
    }
    release_clock_tree $block
    note "nets routed again: [llength [lsort -unique $::rerouted]]"
    if {![timing_met]} {
        note "timing still missed after $rounds rounds"
    }
}
close $::summary
