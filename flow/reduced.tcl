# Reduced revision of csi_top, cut from the base's routed database
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set summary [open $reports/reduced_summary.txt w]

proc note {line} {
    puts "reduced: $line"
    puts $::summary $line
    flush $::summary
}

proc microns {dbu} {
    format %.3f [ord::dbu_to_microns $dbu]
}

source flow/route_rounds.tcl

# Libraries, base database and constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
set base_odb $::env(CSI_BASE_ODB)
read_db $base_odb
set block [ord::get_db_block]
note "base database $base_odb"

set ::clock_tree_built 1
source $::env(CSI_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The base's extraction is the first estimate. One from an older layout would fit the nets badly
# and still load, so it must be newer than the database.
foreach corner {slow fast} {
    set spef $::env(CSI_BASE_SPEF_[string toupper $corner])
    if {![file exists $spef] || [file mtime $spef] < [file mtime $base_odb]} {
        error "no extraction of the base newer than its database: $spef"
    }
    read_spef -corner $corner $spef
}
report_corners base

# Reduced outline
# The strip is cut in database units, so the new height must come out whole on the grid.
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "the base die does not start at the origin"
}
set base_height [$die yMax]
set kept [expr {$base_height * (100 - $::env(CSI_STRIP_PERCENT))}]
if {$kept % 100 != 0} {
    error "[expr {100 - $::env(CSI_STRIP_PERCENT)}]% of the base height [microns $base_height] um is off the grid"
}
set die_top [expr {$kept / 100}]
set strip [expr {$base_height - $die_top}]
set margin [$core yMin]
set core_top [expr {$die_top - $margin}]

set planned_die [lmap value $::env(DIE_AREA) {ord::microns_to_dbu $value}]
set planned_core [lmap value $::env(CORE_AREA) {ord::microns_to_dbu $value}]
set derived_die [list 0 0 [$die xMax] $die_top]
set derived_core [list [$core xMin] [$core yMin] [$core xMax] $core_top]
if {$planned_die ne $derived_die || $planned_core ne $derived_core} {
    error "the base cut by the strip gives die {$derived_die} and core {$derived_core}, the outline is die {$planned_die} and core {$planned_core} (nm)"
}
note "die [microns [$die xMax]] x [microns $base_height] -> [microns [$die xMax]] x [microns $die_top] um, strip [microns $strip] um, core top [microns $core_top] um"

# What lies above the reduced core
# A base laid out for the reduced outline has no cell there. Trials on an older base may set
# CSI_REDUCED_TRIAL, which legalizes such standard cells into the rows below and lets SRAMs stand
# over the core top as long as they stay inside the die.
set trial [expr {[info exists ::env(CSI_REDUCED_TRIAL)] && $::env(CSI_REDUCED_TRIAL)}]
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fill_removed
    }
}
remove_fillers
note "fill and decap cells removed: $fill_removed"

set base_cells {}
set outside {}
set taps_removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set top [[$inst getBBox] yMax]
    if {[$master isBlock]} {
        if {$top > $die_top || ($top > $core_top && !$trial)} {
            error "SRAM [$inst getName] reaches [microns $top] um, over the reduced core top"
        }
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        if {$top > $core_top} {
            odb::dbInst_destroy $inst
            incr taps_removed
        }
    } else {
        dict set base_cells [$inst getName] [list [$master getName] [$inst getLocation]]
        if {$top > $core_top} {
            lappend outside $inst
        }
    }
}
set base_count [dict size $base_cells]
if {[llength $outside] > 0 && !$trial} {
    error "[llength $outside] standard cells lie over the reduced core top, among them [[lindex $outside 0] getName]"
}
note "standard cells in the base: $base_count; over the reduced core top: [llength $outside]; taps removed: $taps_removed"

# Rows, blockages and obstructions over the core top
set rows_removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $core_top} {
        odb::dbRow_destroy $row
        incr rows_removed
    }
}

set blockages_removed 0
set blockages_cut 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] <= $core_top} continue
    if {[$box yMin] < $core_top} {
        set cut [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] $core_top [$blockage getInstance]]
        if {[$blockage isSoft]} {
            $cut setSoft
        }
        $cut setMaxDensity [$blockage getMaxDensity]
        incr blockages_cut
    } else {
        incr blockages_removed
    }
    odb::dbBlockage_destroy $blockage
}

set obstructions_removed 0
set obstructions_cut 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box yMax] <= $core_top} continue
    if {[$box yMin] < $core_top} {
        odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $core_top
        incr obstructions_cut
    } else {
        incr obstructions_removed
    }
    odb::dbObstruction_destroy $obstruction
}
note "rows removed: $rows_removed; placement blockages removed $blockages_removed, cut $blockages_cut; routing obstructions removed $obstructions_removed, cut $obstructions_cut"

# Power grid
# The base grid runs a few nm past its core top (the M9 pins by 9 nm), and keeps that overhang
# here. Straps on the upright layers that cross the limit are shortened, and everything else that
# reaches past it goes: a level strap cut along its length would no longer fit its via arrays, and
# a via pad or fill piece cut short is left hanging.
set supply_nets {}
set grid_top 0
foreach net [$block getNets] {
    if {![supply_net $net]} continue
    lappend supply_nets $net
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set grid_top [expr {max($grid_top, [$sbox yMax])}]
        }
    }
}
set grid_limit [expr {$core_top + max(0, $grid_top - [$core yMax])}]

set straps_cut 0
set shapes_removed 0
foreach net $supply_nets {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox yMax] <= $grid_limit} continue
            set upright [expr {![$sbox isVia] && [$sbox getWireShapeType] eq "STRIPE"
                && [[$sbox getTechLayer] getDirection] eq "VERTICAL" && [$sbox getDY] > [$sbox getDX]}]
            if {$upright && [$sbox yMin] < $grid_limit} {
                odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] $grid_limit [$sbox getWireShapeType]
                incr straps_cut
            } else {
                incr shapes_removed
            }
            odb::dbSBox_destroy $sbox
        }
    }
}

set supply_pins_cut 0
set supply_pins_removed 0
foreach net $supply_nets {
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            if {[[$bpin getBBox] yMax] <= $grid_limit} continue
            set status [$bpin getPlacementStatus]
            set kept_boxes {}
            foreach box [$bpin getBoxes] {
                if {[$box yMax] <= $grid_limit} {
                    lappend kept_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } elseif {[$box yMin] < $grid_limit && [[$box getTechLayer] getDirection] eq "VERTICAL"} {
                    lappend kept_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $grid_limit]
                }
            }
            odb::dbBPin_destroy $bpin
            if {[llength $kept_boxes] == 0} {
                incr supply_pins_removed
                continue
            }
            set new_pin [odb::dbBPin_create $bterm]
            foreach box $kept_boxes {
                odb::dbBox_create $new_pin {*}$box
            }
            $new_pin setPlacementStatus $status
            incr supply_pins_cut
        }
    }
}
note "supply shapes over [microns $grid_limit] um: $straps_cut straps shortened, $shapes_removed shapes removed; supply pins shortened $supply_pins_cut, removed $supply_pins_removed"

# Signal pins
# North pins touch the base's top edge and move down by the strip with their layer and shape.
# Every other pin must already lie inside the reduced die.
set north_pins {}
foreach bterm [$block getBTerms] {
    if {[supply_net [$bterm getNet]]} continue
    foreach bpin [$bterm getBPins] {
        set top [[$bpin getBBox] yMax]
        if {$top == $base_height} {
            lappend north_pins [list [[$bpin getBBox] xMin] $bterm $bpin]
        } elseif {$top > $die_top} {
            error "pin [$bterm getName] lies in the strip, at [microns $top] um"
        }
    }
}
set order_before [lmap pin [lsort -integer -index 0 $north_pins] {[lindex $pin 1] getName}]
foreach pin $north_pins {
    lassign $pin x bterm bpin
    set status [$bpin getPlacementStatus]
    set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [expr {[$box yMax] - $strip}]}]
    odb::dbBPin_destroy $bpin
    set moved_pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
        odb::dbBox_create $moved_pin {*}$box
    }
    $moved_pin setPlacementStatus $status
}

set order_after {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[[$bpin getBBox] yMax] == $die_top} {
            lappend order_after [list [[$bpin getBBox] xMin] [$bterm getName]]
        }
    }
}
set order_after [lmap pin [lsort -integer -index 0 $order_after] {lindex $pin 1}]
if {$order_after ne $order_before} {
    error "the north pins changed order"
}
note "north pins moved down by [microns $strip] um: [llength $north_pins]"

$block setDieArea [odb::new_Rect 0 0 [$die xMax] $die_top]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $core_top]

# Nets to route again
# Those with any wire over the new edge, and those of the moved pins
set ::rerouted {}
set cut_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [supply_net $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [[$wire getBBox] yMax] > $die_top} {
        lappend cut_nets $net
    }
}
foreach pin $north_pins {
    set net [[lindex $pin 1] getNet]
    if {$net ni $cut_nets} {
        lappend cut_nets $net
    }
}

keep_clock_tree $block

# Repair and routing rounds, each judged on extracted wires. On the base, this timing read hold
# 1.3 ps under sign-off's.
set rounds $::env(CSI_REDUCED_ROUNDS)
define_process_corner -ext_model_index 0 X
for {set round 1} {$round <= $rounds} {incr round} {
    if {$round == 1} {
        repair_round $block $round $reports/reduced_route_drc_$round.rpt $reports/reduced_congestion_$round.rpt 0 $outside $cut_nets
    } else {
        repair_round $block $round $reports/reduced_route_drc_$round.rpt $reports/reduced_congestion_$round.rpt 0 {} {}
    }
    if {[timing_met]} break
}
if {![timing_met]} {
    note "timing still missed after $rounds rounds"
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
note "fill and decap cells placed again: $fill_placed"

release_clock_tree $block

# What changed against the base
set moved 0
set resized 0
set removed 0
foreach name [dict keys $base_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign [dict get $base_cells $name] master location
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
set added 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![dict exists $base_cells [$inst getName]]} {
        incr added
    }
}
note "nets routed again: [llength [lsort -unique $::rerouted]]"
note "standard cells: $added added, $resized resized, $removed removed, $moved moved ([format %.2f [expr {100.0 * $moved / $base_count}]]% of the base's $base_count)"
if {$removed > 0} {
    error "the repair removed $removed cells of the base"
}

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
close $summary
