# Repair and routing rounds on a routed database, for the route stage's repair and the reduced
# revision. The stage that sources this defines note, and has read the libraries, the database
# and the constraints.

# Setup and hold at each corner, in ps, and the design rule misses
proc report_corners {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        note [format "%-10s %-4s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %8.1f (ps)" $stage $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
    note [format "%-10s slew %d, capacitance %d, fanout misses %d" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Setup at the slow corner, hold at both, against a margin in seconds
proc timing_met {{setup_margin 0}} {
    set met [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene min] < 0} {
            set met 0
        }
    }
    if {[sta::worst_slack_scene [sta::find_scene slow] max] < $setup_margin} {
        set met 0
    }
    return $met
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend ::rerouted [$net getName]
    }
}

proc supply_net {net} {
    expr {[$net getSigType] in {POWER GROUND}}
}

proc signal_nets_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![supply_net $net]} {
            lappend nets $net
        }
    }
    return $nets
}

# Repair settings
# Buffering, sizing and threshold swaps only, and no cell moves but new and resized ones. The
# clock tree stays as it is: its nets and cells are kept from every repair.
proc keep_clock_tree {block} {
    set_opt_config -keep_logic 1
    set clock_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        $net setDoNotTouch 1
        incr clock_nets
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
    note "clock nets kept from repair: $clock_nets"
}

proc release_clock_tree {block} {
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
}

# One round: repair where timing misses, legalize the new and resized cells (and extra_cells)
# around the others, route their nets (and extra_nets) again, and extract. extra_nets lose their
# wires before the repair, so that it sees them as unrouted.
proc repair_round {block round drc_report congestion_report setup_margin extra_cells extra_nets} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    destroy_wires $extra_nets

    # Repair, only where timing is missed
    # The base met hold with the flow's margin, and padding each narrow end to it once more took
    # 2,402 buffers in a trial. Here only ends that miss are repaired.
    set options [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_cell_moves]
    set repaired [expr {![timing_met $setup_margin]}]
    if {$repaired} {
        repair_design -verbose
        repair_timing -setup -setup_margin [expr {$setup_margin * 1e12}] {*}$options -verbose
        repair_timing -hold -hold_margin 0 -hold_missed_only {*}$options -verbose
    }

    # Legalize new and resized cells around the others, which stay locked
    set changed $extra_cells
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend changed $inst
            incr added
        } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
            incr resized
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$repaired} {
        note "round $round: repaired, $added cells added, $resized resized"
    } else {
        note "round $round: timing met before routing, no repair"
    }

    set touched {}
    foreach inst $changed {
        foreach net [signal_nets_of $inst] {
            if {$net ni $touched} {
                lappend touched $net
            }
        }
    }
    destroy_wires $touched
    global_route -end_incremental -congestion_report_file $congestion_report

    # The router can stop on a pin without access (DRT-1231) of a net that was not touched: take
    # that net's wires off too and route again.
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
        if {![regexp {DRT-1231} $message]} {
            error $message
        }
        note "round $round: $message"
        set stuck {}
        foreach name [regexp -all -inline {[^ ]+/[^ ]+} $message] {
            set iterm [$block findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend stuck [$iterm getNet]
            }
        }
        if {[llength $stuck] == 0} {
            error "DRT-1231 without a pin to free: $message"
        }
        destroy_wires $stuck
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    }
    if {[file exists $drc_report] && [file size $drc_report] > 0} {
        error "the router left violations, see $drc_report"
    }

    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    report_corners "round $round"
    return $repaired
}
