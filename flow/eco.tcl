# Functional ECO on a routed csi_top: the same script for each revision's final database.
# The target netlist holds the patched logic, with every routed register in its place in the
# chains (scripts/eco_netlist.py), so the netlist update adds only the patch. This script then
# makes the new registers scan flops, clocks and stitches them, legalizes the new cells around
# the locked ones, and routes the changed nets again.
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set summary [open $reports/eco_summary.txt w]

proc note {line} {
    puts "eco: $line"
    puts $::summary $line
    flush $::summary
}

proc microns {dbu} {
    format %.3f [ord::dbu_to_microns $dbu]
}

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

# Hold is held to a margin, in ps, that the start layout meets everywhere, so that only paths
# that the ECO made are padded, and padded clear of the few ps by which this stage's extraction
# and sign-off's differ
proc timing_met {} {
    if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
        return 0
    }
    if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
        return 0
    }
    foreach corner {slow fast} {
        if {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12 < $::env(CSI_ECO_HOLD_MARGIN)} {
            return 0
        }
    }
    return 1
}

proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set ::rerouted [$net getName] 1
    }
}

proc nets_of {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# The cell that drives a net, through buffers and inverters: {INSTANCE PIN} or {port NAME}
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms] == 0} {
                return [list none [$net getName]]
            }
            return [list port [[lindex $bterms 0] getName]]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKBUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            return [list $inst [[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list none [$inst getName]]
        }
    }
    error "no source within 64 cells of [$net getName]"
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        lassign [source_of [$iterm getNet]] from pin
        if {$from in {port none}} {
            return $pin
        }
        if {![regexp {^ICG} [[$from getMaster] getName]]} {
            error "clock of [[$iterm getInst] getName] comes from [$from getName]"
        }
        set iterm [$from findITerm CLK]
    }
    error "no clock port behind [[$iterm getInst] getName]"
}

# The scan enable tree and some repaired nets carry dont_touch, which also bars new connections
proc join_net {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc leave_net {iterm} {
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
    return $net
}

proc scan_flop {inst} {
    regexp {^SDFHx} [[$inst getMaster] getName]
}

# Libraries, start database and constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
set start_odb $::env(CSI_ECO_START)
read_db $start_odb
set block [ord::get_db_block]
set db [ord::get_db]
note "start database $start_odb"

set ::clock_tree_built 1
source $::env(CSI_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners start
if {![timing_met]} {
    error "the start layout misses timing or the hold margin of $::env(CSI_ECO_HOLD_MARGIN) ps"
}

# Start state
set start_cells {}
set fill_removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        incr fill_removed
    } elseif {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation]]
    }
}
set start_count [dict size $start_cells]
set die_before [[$block getDieArea] ll][[$block getDieArea] ur]
note "standard cells at the start: $start_count"

# Chains at the start, from each scan input back to its source
set chain_next {}
set chain_first {}
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    lassign [source_of [[$inst findITerm SI] getNet]] from pin
    if {$from eq "port"} {
        dict set chain_first $pin $inst
    } elseif {$from eq "none" || ![scan_flop $from] || $pin ne "QN"} {
        error "scan input of [$inst getName] comes from $from $pin"
    } else {
        dict set chain_next [$from getName] $inst
    }
}
set chain_of {}
set chain_length {}
set chain_clock {}
dict for {port first} $chain_first {
    set length 0
    set inst $first
    while {$inst ne ""} {
        dict set chain_of [$inst getName] $port
        incr length
        set inst [expr {[dict exists $chain_next [$inst getName]] ? [dict get $chain_next [$inst getName]] : ""}]
    }
    dict set chain_length $port $length
    dict set chain_clock $port [clock_root [$first findITerm CLK]]
}
note "chains at the start: [dict size $chain_first], [join [lsort -unique [dict values $chain_length]] { or }] flops"

# Netlist update
set ::rerouted {}
remove_fillers
global_route -start_incremental
source $::env(CSI_ECO_UPDATE_HOOK)

set added_names {}
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added_names [$inst getName]
    }
}
dict for {name value} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
note "netlist update: [llength $added_names] cells added, $removed removed"

# New registers become scan flops of the same drive and threshold
set new_flops {}
foreach name $added_names {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential]} continue
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
        error "new register [$inst getName] is a $master_name, which has no scan flop"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    lappend new_flops $flop
}
set added [lmap name $added_names {$block findInst $name}]
note "new registers as scan flops: [llength $new_flops]"

# Clocks, scan enables and chains of the new flops
# A new flop takes the clock net of the nearest flop behind the same clock source, so that it
# hangs on a leaf of the existing tree, and that flop's leaf of the scan enable tree. It then joins, of the
# chains on its clock that are shortest now, the one with the flop nearest to it, right after that
# flop, so that the chains stay within one flop of each other.
set old_flops [lmap inst [$block getInsts] {expr {[dict exists $chain_of [$inst getName]] ? $inst : [continue]}}]
set start_flops $old_flops
foreach flop [lmap name [lsort [lmap flop $new_flops {$flop getName}]] {$block findInst $name}] {
    set clock_source [source_of [[$flop findITerm CLK] getNet]]
    set peers [lmap inst $start_flops {expr {[source_of [[$inst findITerm CLK] getNet]] eq $clock_source ? $inst : [continue]}}]
    if {[llength $peers] == 0} {
        error "no flop shares the clock source of [$flop getName]"
    }
    set nearest [lindex $peers 0]
    foreach inst $peers {
        if {[distance $flop $inst] < [distance $flop $nearest]} {
            set nearest $inst
        }
    }
    leave_net [$flop findITerm CLK]
    join_net [$flop findITerm CLK] [[$nearest findITerm CLK] getNet]

    set root [clock_root [$flop findITerm CLK]]
    set ports [lmap port [dict keys $chain_first] {expr {[dict get $chain_clock $port] eq $root ? $port : [continue]}}]
    if {[llength $ports] == 0} {
        error "no chain on $root for [$flop getName]"
    }
    set shortest [tcl::mathfunc::min {*}[lmap port $ports {dict get $chain_length $port}]]
    set ports [lmap port $ports {expr {[dict get $chain_length $port] == $shortest ? $port : [continue]}}]
    set best ""
    foreach inst $old_flops {
        set name [$inst getName]
        if {[dict get $chain_of $name] ni $ports || ![dict exists $chain_next $name]} continue
        if {$best eq "" || [distance $flop $inst] < [distance $flop $best]} {
            set best $inst
        }
    }
    if {$best eq ""} {
        error "no chain on the clock of [$flop getName]"
    }
    set after [dict get $chain_next [$best getName]]
    set port [dict get $chain_of [$best getName]]

    join_net [$flop findITerm SE] [[$nearest findITerm SE] getNet]
    set link [leave_net [$after findITerm SI]]
    join_net [$flop findITerm SI] $link
    join_net [$after findITerm SI] [[$flop findITerm QN] getNet]
    destroy_wires [list $link [[$flop findITerm QN] getNet] [[$flop findITerm CLK] getNet]]

    dict set chain_next [$best getName] $flop
    dict set chain_next [$flop getName] $after
    dict set chain_of [$flop getName] $port
    dict incr chain_length $port
    lappend old_flops $flop
    note "[$flop getName]: clock of [$nearest getName], chain $port after [$best getName]"
}
set lengths [dict values $chain_length]
note "chains after the ECO: [join [lmap port [lsort -dictionary [dict keys $chain_length]] {format "%s %d" $port [dict get $chain_length $port]}] {, }]"

# Legalize the new cells beside the logic they join; every other cell stays where it is
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set farthest 0
foreach inst $added {
    set neighbours {}
    foreach net [nets_of [list $inst]] {
        if {[$net getSigType] eq "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend neighbours [distance $inst [$iterm getInst]]
            }
        }
    }
    if {[llength $neighbours]} {
        set farthest [expr {max($farthest, [tcl::mathfunc::min {*}$neighbours])}]
    }
}
note "new cells legalized; farthest from its nearest connected cell: [microns $farthest] um"

# Repair settings, as for the reduced revision: buffering, sizing and threshold swaps only, with
# the clock tree kept from every repair. The scan enable tree was kept from the flow's repairs,
# but its leaves that take new flops may need a buffer here.
set_opt_config -keep_logic 1
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
set repair_options [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_cell_moves]

# Routing rounds, each judged on extracted wires
set rounds $::env(CSI_ECO_ROUNDS)
set changed $added
for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [[$inst getMaster] getName]
        }
        global_route -start_incremental
        repair_design -verbose
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$repair_options -verbose
        repair_timing -hold -hold_margin $::env(CSI_ECO_HOLD_MARGIN) -hold_missed_only {*}$repair_options -verbose
        set changed {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
                lappend changed $inst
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
        note "round $round: repaired, [llength $changed] cells added or resized"
    }

    # Nets that the update changed lost their wires; those of new cells are taken off here
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $net
        }
    }
    destroy_wires [concat $unrouted [nets_of $changed]]
    global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt

    set drc_report $reports/eco_route_drc_$round.rpt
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
    if {[timing_met]} break
}
if {![timing_met]} {
    note "timing still missed after $rounds rounds"
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_design_rules.rpt
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set fill_placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fill_placed
    }
}
note "fill and decap cells: $fill_removed removed, $fill_placed placed again"

foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# What changed against the start
set moved 0
set resized 0
set removed 0
dict for {name value} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign $value master location
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
set added_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![dict exists $start_cells [$inst getName]]} {
        incr added_count
    }
}
if {"[[$block getDieArea] ll][[$block getDieArea] ur]" ne $die_before} {
    error "the die changed"
}
note "nets routed again: [dict size $::rerouted]"
note "standard cells: $added_count added, $resized resized, $removed removed, $moved moved"

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
close $summary
