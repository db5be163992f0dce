# SRAM clock gates onto the register tree
# Each SRAM's clock gate is driven by the net that feeds the leaf buffer nearest to it, so the gate
# stands at the level of a leaf and the SRAM is clocked with the registers around it. Leaves
# behind a clock gate or of clk_cfg are passed over.
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc ungated_leaf {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[input_of $driver] getNet]
    }
    return 0
}

set leaf_buffers {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]] && [ungated_leaf $net $root]} {
        lappend leaf_buffers $driver
    }
}

foreach pin $::csi_sram_gate_pins {
    set gate [$pin getInst]
    set box [$gate getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf of the clk_core tree for [$gate getName]"
    }
    $pin connect [[input_of $nearest] getNet]
    puts [format "cts: %s fed beside %s, %.1f um away" [$gate getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
}
global_connect

# Port budgets after the tree
# The constraints are read again with the tree built, so that the port delays count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(CSI_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/cts_timing.txt
report_tns >> $reports/cts_timing.txt
report_worst_slack -min >> $reports/cts_timing.txt
report_tns -min >> $reports/cts_timing.txt
report_clock_skew >> $reports/cts_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 1 >> $reports/cts_timing.txt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $reports/cts_timing.txt

write_def $::env(RESULTS_DIR)/4_cts.def
