# Worst setup path of each lane through csi8's shared nets, on a placed or globally routed database,
# sourced in the flow's session (make csi8-lane-paths STAGE=...): the coefficient read into the
# lanes' operands, the DFT weight into the lanes, the channel word into the lanes' next words, and
# the dump gather from the lanes into the array's gather and the delay selector. Times are in ps. "Cycle used" is the period
# less the slack, which counts the SRAM's late clock, setup and uncertainty as the plan's budget does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CSI_STAGE).odb $::env(CSI_STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
source $::env(CSI_FLOW_SDC)
set_propagated_clock [all_clocks]
if {[string match 5_* $::env(CSI_STAGE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set period [expr {[get_property [get_clocks clk_core] period]}]

proc worst {args} {
    lindex [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0
}

proc cells_matching {expression} {
    set found {}
    foreach instance [get_cells *] {
        if {[regexp $expression [get_full_name $instance]]} {
            lappend found $instance
        }
    }
    if {![llength $found]} {
        error "lane_paths: no cell matches $expression"
    }
    return $found
}

# Sources: the coefficient SRAMs, the DFT generator's registers, the channel banks
set coefficient_srams [cells_matching {^u_coef_buf\.gen_set\[[01]\]\.u_(wide|narrow)\.u_macro$}]
set weight_registers [cells_matching {^u_dft_weight\.}]
set channel_banks [cells_matching {^u_chan_buf\.gen_bank\[[0-9]\]\.u_sram\.u_macro$}]
# The dumps pass the array's gather registers on their way to the delay selector
set gather_registers [concat [cells_matching {^u_mac_array\.[^g]}] [cells_matching {^u_delay_sel\.}]]

set failed 0
puts [format "%-12s %4s %9s %10s %9s  %s" class lane "slack ps" "cycle ps" "x um" endpoint]
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_cells [cells_matching "^u_mac_array\\.gen_lane\\\[$lane\\\]\\."]
    set next_words [cells_matching "^u_mac_array\\.gen_lane\\\[$lane\\\]\\.u_lane\\.gen_word\\\[\[0-9\]+\\\]\\.next_q"]
    foreach class {coefficient weight channel gather} from [list $coefficient_srams $weight_registers $channel_banks $lane_cells] \
        to [list $lane_cells $lane_cells $next_words $gather_registers] {
        set end [worst -from $from -to $to]
        if {$end eq ""} {
            puts "lane_paths FAIL lane $lane: no $class path"
            set failed 1
            continue
        }
        set slack [get_property $end slack]
        set pin [get_property $end endpoint]
        set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
        puts [format "%-12s %4d %9.1f %10.1f %9.1f  %s" $class $lane $slack [expr {$period - $slack}] [ord::dbu_to_microns [lindex $location 0]] [get_full_name $pin]]
    }
}
puts "lane_paths [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
