# Floorplan and scan targets on a placed csi_top, and the flow settings behind them.
# DEF_FILE=placed.def [CONFIG=flow/config.mk] openroad -exit -no_init scripts/check_floorplan.tcl
# Prints one line per item and ends with 'floorplan check: PASS' or 'floorplan check: FAIL'.
set def_file $::env(DEF_FILE)
# placed (the default) or final: a final layout's utilization is judged by check_util.tcl, which
# holds it to the target as a floor, and its regions are counted without fill and decap
set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "placed"}]
if {$stage ni {placed final}} {
    error "FLOORPLAN_STAGE is $stage, not placed or final"
}
set config_file [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]
source flow/netlist_query.tcl
source [file join [file dirname [info script]] logic_regions.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

# Flow settings, from the layout configuration and the files it includes
if {[catch {layout_settings_read $config_file} settings]} {
    puts "floorplan check: FAIL $settings"
    exit 1
}
proc setting {name} {
    if {[catch {layout_setting $::settings $name} value]} {
        error "$value in $::config_file"
    }
    return $value
}

set failures 0
proc verdict {item passed detail} {
    puts [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}
proc some {items} {
    if {[info exists ::env(CHECK_VERBOSE)]} { return $items }
    set shown [lrange $items 0 4]
    expr {[llength $items] > 5 ? "$shown ..." : $shown}
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_lef $platform/lef/$sram.lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} {
    ord::dbu_to_microns $dbu
}
proc area_um2 {box} {
    expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}
}
proc overlap {a_x0 a_y0 a_x1 a_y1 b_x0 b_y0 b_x1 b_y1} {
    expr {max(0, min($a_x1, $b_x1) - max($a_x0, $b_x0)) * max(0, min($a_y1, $b_y1) - max($a_y0, $b_y0))}
}

# Outline
# The core is the die less the margins of the flow settings: a DEF has no core of its own
set die [$block getDieArea]
set margin [expr {round([setting CSI_CORE_MARGIN] * [$tech getDbUnitsPerMicron])}]
set core [odb::new_Rect [expr {int([$die xMin] + $margin)}] [expr {int([$die yMin] + $margin)}] [expr {int([$die xMax] - $margin)}] [expr {int([$die yMax] - $margin)}]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
verdict outline [expr {abs($die_width - [setting CSI_DIE_WIDTH]) < 1e-3 && abs($die_height - [setting CSI_DIE_HEIGHT]) < 1e-3}] \
    [format "%.3f x %.3f um, set %s x %s" $die_width $die_height [setting CSI_DIE_WIDTH] [setting CSI_DIE_HEIGHT]]
set aspect [expr {$die_width / $die_height}]
verdict aspect_ratio [expr {$aspect >= 2.2 && $aspect <= 2.8}] [format "%.2f, planned about 2.5" $aspect]
# The reduced outline keeps the bottom 94% of the die, and its core ends one margin under its edge.
# The base keeps everything but the north pins' wires below that core top.
set reduced_height [expr {$die_height * (1.0 - [setting CSI_STRIP_PERCENT] / 100.0)}]
set strip [expr {$die_height - $reduced_height}]
set reduced_core_top [expr {$reduced_height - [setting CSI_CORE_MARGIN]}]
# An outline without a strip, such as csi8's, has no reduced outline: its items then hold the
# core top and the north pins where they are
set has_strip [expr {$strip > 1e-6}]
set core_top_name [expr {$has_strip ? "reduced core top" : "core top"}]
set outline_name [expr {$has_strip ? "reduced outline" : "outline"}]

# SRAMs by master and index
set banks {}
set wide {}
set narrow {}
set projection {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128" && [regexp {gen_bank\\?\[([0-9]+)\\?\]} $name -> index]} {
        dict set banks $index $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {gen_set\\?\[([0-9]+)\\?\].*u_wide} $name -> index]} {
        dict set wide $index $inst
    } elseif {$master eq "fakeram7_256x32" && [regexp {gen_set\\?\[([0-9]+)\\?\].*u_narrow} $name -> index]} {
        dict set narrow $index $inst
    } elseif {$master eq "fakeram7_64x256"} {
        lappend projection $inst
    }
}
set complete [expr {[dict size $banks] == 10 && [dict size $wide] == 2 && [dict size $narrow] == 2 && [llength $projection] == 1 && [llength $macros] == 15}]
verdict macros_found $complete "[dict size $banks] channel banks, [dict size $wide] wide, [dict size $narrow] narrow, [llength $projection] projection, [llength $macros] in all"
if {!$complete} {
    puts "floorplan check: FAIL"
    exit 1
}

# Row order, pairs and orientation
set columns {}
foreach index {0 1 2 3 4 5 6 7 8 9} {
    lappend columns [list [dict get $banks $index]]
}
lappend columns [list [dict get $wide 0]] [list [dict get $wide 1]] [list [dict get $narrow 0] [dict get $narrow 1]] $projection
set channel [setting CSI_PIN_CHANNEL]
set previous_right ""
set index 0
set order_faults {}
set orientation_faults {}
set gap_faults {}
set top_faults {}
foreach column $columns {
    set facing_east [expr {$index % 2 == 0}]
    set wanted [expr {$facing_east ? "R180" : "MX"}]
    set left [[lindex $column 0] getBBox]
    foreach inst $column {
        if {[$inst getOrient] ne $wanted} {
            lappend orientation_faults "[$inst getName] [$inst getOrient]"
        }
        if {[[$inst getBBox] xMin] != [$left xMin]} {
            lappend order_faults "[$inst getName] out of its column"
        }
    }
    if {[um [$left yMax]] < $reduced_core_top - 0.4 || [um [$left yMax]] > $reduced_core_top + 1e-6} {
        lappend top_faults "[[lindex $column 0] getName] top at [um [$left yMax]]"
    }
    if {[llength $column] == 2 && [[[lindex $column 0] getBBox] yMin] < [[[lindex $column 1] getBBox] yMin]} {
        lappend order_faults "X0 below X1"
    }
    if {$previous_right ne ""} {
        set gap [expr {[um [$left xMin]] - $previous_right}]
        set wanted_gap [expr {$facing_east ? 0.0 : $channel}]
        if {abs($gap - $wanted_gap) > 0.25} {
            lappend gap_faults [format "%s at %.3f um from its west neighbour, planned %.1f" [[lindex $column 0] getName] $gap $wanted_gap]
        }
    }
    set previous_right [um [$left xMax]]
    incr index
}
verdict macro_pairs [expr {![llength $gap_faults] && ![llength $order_faults]}] \
    [expr {[llength $gap_faults] + [llength $order_faults] ? [some [concat $order_faults $gap_faults]] : "west to east C0..C9 CF0 CF1 X0/X1 PROJ, pin channels of $channel um, back to back between pairs"}]
verdict macro_orientation [expr {![llength $orientation_faults]}] \
    [expr {[llength $orientation_faults] ? [some $orientation_faults] : "pin edges face in pairs, control pins south"}]
verdict macro_row_top [expr {![llength $top_faults]}] \
    [expr {[llength $top_faults] ? [some $top_faults] : [format "every column ends within 0.4 um under the %s, %.3f um" $core_top_name $reduced_core_top]}]

# Legal macro placement: inside the core, on the grid, on M4 tracks, no overlap
set grid [$tech getManufacturingGrid]
set m4 [$tech findLayer M4]
set track_grid [$block findTrackGrid $m4]
set m4_tracks [$track_grid getGridY]
set legal_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend legal_faults "[$inst getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend legal_faults "[$inst getName] off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]] > 0} {
            lappend legal_faults "[$inst getName] overlaps [$other getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {[lsearch -sorted -integer $m4_tracks [expr {([$box yMin] + [$box yMax]) / 2}]] < 0} {
            lappend legal_faults "[$inst getName]/[[$iterm getMTerm] getName] off the M4 tracks"
        }
    }
}
verdict macro_legal [expr {![llength $legal_faults]}] [expr {[llength $legal_faults] ? [some $legal_faults] : "15 macros inside the core, on the grid and tracks, apart"}]

# Keep-outs: the north strip with the reduced outline's north margin, and the pin channels, hold no
# rows and no cells. Global placement leaves cells where legalization will still move them, so a
# cell counts by its centre.
set keep_outs {}
if {$has_strip} {
    lappend keep_outs [list strip [um [$core xMin]] $reduced_core_top [um [$core xMax]] [um [$core yMax]]]
}
for {set pair 0} {$pair < [llength $columns]} {incr pair 2} {
    set west_box [[lindex $columns $pair 0] getBBox]
    set east_box [[lindex $columns [expr {$pair + 1}] 0] getBBox]
    set bottom [expr {max([[[lindex $columns $pair end] getBBox] yMin], [[[lindex $columns [expr {$pair + 1}] end] getBBox] yMin])}]
    lappend keep_outs [list "channel [expr {$pair / 2}]" [um [$west_box xMax]] [um $bottom] [um [$east_box xMin]] [um [$west_box yMax]]]
}
set keep_out_faults {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out name x0 y0 x1 y1
        if {[overlap [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $x0 $y0 $x1 $y1] > 1e-6} {
            lappend keep_out_faults "row [$row getName] in the $name"
        }
    }
}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lappend cells $inst
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach keep_out $keep_outs {
        lassign $keep_out name x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            lappend keep_out_faults "[$inst getName] in the $name"
        }
    }
}
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box yMin]] <= $reduced_core_top + 1e-3 && [um [$box yMax]] >= [um [$core yMax]] - 1e-3 &&
        [um [$box xMin]] <= [um [$core xMin]] + 1e-3 && [um [$box xMax]] >= [um [$core xMax]] - 1e-3} {
        set blocked 1
    }
}
if {$has_strip && !$blocked} {
    lappend keep_out_faults "no placement blockage covers the strip"
}
set channel_count [expr {[llength $keep_outs] - $has_strip}]
verdict keep_outs [expr {![llength $keep_out_faults]}] \
    [expr {[llength $keep_out_faults] ? [some $keep_out_faults] :
           $has_strip ? "strip and $channel_count pin channels free of rows and cells" : "$channel_count pin channels free of rows and cells, no strip in this outline"}]

set short_rows {}
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < 14.0} {
        lappend short_rows [$row getName]
    }
}
verdict short_rows [expr {![llength $short_rows]}] [expr {[llength $short_rows] ? [some $short_rows] : "no row under 14 um, so every row gets taps"}]

# Pins by edge
set west_column_end [um [[[lindex $columns 0 0] getBBox] xMin]]
set east_column_start [um [[[lindex $projection 0] getBBox] xMax]]
set middle [expr {$die_width / 2.0}]
set top_layer [setting MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set pin_faults {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^est_} $name]} {
        set good [expr {$x < 0.5 && $y < $reduced_core_top}]
    } elseif {[regexp {^rpt_} $name]} {
        set good [expr {$x > $die_width - 0.5 && $y < $reduced_core_top}]
    } elseif {[regexp {^cfg_} $name]} {
        set good [expr {$y > $die_height - 0.5 && $x < $west_column_end}]
    } elseif {[regexp {^scan_} $name]} {
        set good [expr {$y > $die_height - 0.5 && $x > $east_column_start}]
    } elseif {[regexp {^(clk_|rst_)} $name]} {
        set good [expr {$y < 0.5 && abs($x - $middle) < 10.0}]
    } else {
        set good 0
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                set good 0
            }
            # The router and sign-off take a pin that sticks out of the die as off the die
            if {[$shape xMin] < [$die xMin] || [$shape yMin] < [$die yMin] || [$shape xMax] > [$die xMax] || [$shape yMax] > [$die yMax]} {
                set good 0
            }
        }
    }
    if {!$good} {
        lappend pin_faults [format "%s at (%.2f, %.2f)" $name $x $y]
    }
}
verdict pin_sides [expr {![llength $pin_faults]}] \
    [expr {[llength $pin_faults] ? [some $pin_faults] :
           "est_* west, rpt_* east, cfg_* and scan_* north over the end columns, clocks and resets south at the middle, [expr {$has_strip ? "none in the strip" : "est_* and rpt_* under the core top"}], all inside the die"}]

# Reduced outline's north margin: nothing but the north pins' wires above the reduced core top, and
# each north pin's landing place in the reduced outline (its shape moved down by the strip, with
# M5 spacing around it) clear of supply straps
set margin_faults {}
foreach inst $macros {
    if {[um [[$inst getBBox] yMax]] > $reduced_core_top + 1e-6} {
        lappend margin_faults "[$inst getName] ends at [um [[$inst getBBox] yMax]]"
    }
}
foreach row [$block getRows] {
    if {[um [[$row getBBox] yMax]] > $reduced_core_top + 1e-6} {
        lappend margin_faults "row [$row getName] ends at [um [[$row getBBox] yMax]]"
    }
}
foreach inst $cells {
    if {[$inst isPlaced] && [um [[$inst getBBox] yMax]] > $reduced_core_top + 1e-6} {
        lappend margin_faults "[$inst getName] ends at [um [[$inst getBBox] yMax]]"
    }
}
set landing_zones {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[um [$shape yMax]] < $die_height - 0.5} continue
            lappend landing_zones [list [$bterm getName] [expr {[um [$shape xMin]] - 0.072}] [expr {[um [$shape yMin]] - $strip - 0.072}] \
                                       [expr {[um [$shape xMax]] + 0.072}] [expr {[um [$shape yMax]] - $strip + 0.072}]]
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            # A strap may end over the top rail's via, as it does at the bottom rail
            set top [um [$shape yMax]]
            if {$top > $reduced_core_top + 0.05} {
                set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
                lappend margin_faults "$net_name $layer strap ends at $top"
                if {[$shape isVia]} continue
                foreach zone $landing_zones {
                    lassign $zone name x0 y0 x1 y1
                    if {[overlap [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] $x0 $y0 $x1 $y1] > 0} {
                        lappend margin_faults "$net_name $layer strap on the landing place of $name"
                    }
                }
            }
        }
    }
}
if {$has_strip} {
    verdict reduced_margin [expr {![llength $margin_faults]}] \
        [expr {[llength $margin_faults] ? [some $margin_faults] : [format "no SRAM, row, cell or supply strap above %.3f um, so the [llength $landing_zones] north pins land clear at %.3f um" $reduced_core_top $reduced_height]}]
} else {
    verdict north_margin [expr {![llength $margin_faults]}] \
        [expr {[llength $margin_faults] ? [some $margin_faults] : [format "no SRAM, row, cell or supply strap above the core top at %.3f um, none on the [llength $landing_zones] north pins" $reduced_core_top]}]
}

# Routing and supply layers
set layer_faults {}
if {$top_layer ne "M7" || [setting MIN_ROUTING_LAYER] ne "M2"} {
    lappend layer_faults "signal layers [setting MIN_ROUTING_LAYER] to $top_layer"
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    lappend layers [[$shape getTechLayer] getName]
                }
            }
        }
    }
    set layers [lsort -unique $layers]
    if {$layers ne {M8 M9}} {
        lappend layer_faults "$net_name pins on {$layers}"
    }
}
verdict routing_layers [expr {![llength $layer_faults]}] [expr {[llength $layer_faults] ? [some $layer_faults] : "signals M2 to M7, supply pins on M8 and M9"}]

# Supplies of every instance
set supply_faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supplies [expr {![llength $supply_faults]}] [expr {[llength $supply_faults] ? [some $supply_faults] : "every supply pin on VDD or VSS"}]

# Utilization: standard cells, taps included, fill and decap aside, over the core outside the macros
set cell_area 0.0
set slvt 0
set logic_cells 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
    if {[string match TAPCELL* $master]} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
}
# Counted in the reduced outline, as the target is. The tree, hold repair and routing still add
# cells, so a placed design already at the final target would end over it.
set reduced_core_area [expr {[um [$core dx]] * ($reduced_core_top - [um [$core yMin]])}]
set free_area [expr {$reduced_core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$stage eq "placed"} {
    verdict utilization [expr {$utilization <= [setting CSI_UTILIZATION_TARGET]}] \
        [format "%.1f%% in the %s (%.0f um2 of cells and taps over %.0f um2 of its core outside the macros), at most the final target of %s%%" \
            $utilization $outline_name $cell_area $free_area [setting CSI_UTILIZATION_TARGET]]
} else {
    puts [format "note utilization                 %.1f%% in the %s, judged by check_util.tcl on a final layout" $utilization $outline_name]
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt / $logic_cells : 0.0}]
verdict slvt_share [expr {$slvt_share <= 32.0}] [format "%.1f%% of %d cells, limit 32%%" $slvt_share $logic_cells]

# Density per logic region: cell area, taps included, over the row area of the region
set regions [logic_regions $block [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] $reduced_core_top]
foreach region [region_densities $block $regions] {
    lassign $region name density used room
    verdict "density $name" [expr {$room > 0 && $density <= $region_density_limit}] \
        [format "%.1f%% (%.0f of %.0f um2 of rows), limit %.0f%%" $density $used $room $region_density_limit]
}

# Lane plan of csi8: the lanes' registers in the south band, west to east in the order of their
# selected ports, and centred within a lane slot under the span from C5 to X0/X1
if {[layout_setting_exists $settings CSI8_LANE_SLOT]} {
    set lane_slot [setting CSI8_LANE_SLOT]
    set band_top [lindex [lsearch -index 0 -inline $regions south_band] 4]
    set lane_xs {}
    set above {}
    foreach inst $cells {
        if {![regexp {^u_mac_array\.gen_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} continue
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend lane_xs $lane [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[um [expr {([$box yMin] + [$box yMax]) / 2}]] > $band_top} {
            dict incr above $lane
        }
    }
    set lane_faults {}
    set medians {}
    foreach lane [lsort -integer [dict keys $lane_xs]] {
        set xs [lsort -real [dict get $lane_xs $lane]]
        set count [llength $xs]
        if {[dict exists $above $lane]} {
            lappend lane_faults [format "lane %d has %d of %d registers above the south band at %.1f um" $lane [dict get $above $lane] $count $band_top]
        }
        dict set medians $lane [expr {([lindex $xs [expr {($count - 1) / 2}]] + [lindex $xs [expr {$count / 2}]]) / 2.0}]
    }
    if {[lsort -integer [dict keys $medians]] ne {0 1 2 3 4 5 6 7}} {
        lappend lane_faults "registers of lanes {[lsort -integer [dict keys $medians]]}, planned 0 to 7"
        set middle_offset ""
    } else {
        for {set lane 1} {$lane < 8} {incr lane} {
            if {[dict get $medians $lane] <= [dict get $medians [expr {$lane - 1}]]} {
                lappend lane_faults [format "lane %d at %.1f um is not east of lane %d at %.1f um" \
                    $lane [dict get $medians $lane] [expr {$lane - 1}] [dict get $medians [expr {$lane - 1}]]]
            }
        }
        set span_west [um [[[dict get $banks 5] getBBox] xMin]]
        set span_east [um [expr {max([[[dict get $narrow 0] getBBox] xMax], [[[dict get $narrow 1] getBBox] xMax])}]]
        set span_centre [expr {($span_west + $span_east) / 2.0}]
        set lanes_middle [expr {([dict get $medians 3] + [dict get $medians 4]) / 2.0}]
        set middle_offset [expr {$lanes_middle - $span_centre}]
        if {abs($middle_offset) > $lane_slot} {
            lappend lane_faults [format "lanes' middle at %.1f um, %.1f um from the centre of C5 to X0/X1 at %.1f um, more than a lane slot of %s um" \
                $lanes_middle $middle_offset $span_centre $lane_slot]
        }
    }
    verdict lane_plan [expr {![llength $lane_faults]}] \
        [expr {[llength $lane_faults] ? [some $lane_faults] :
               [format "lanes 0 to 7 west to east at median x %s um, every register under the row at %.1f um, middle %+.1f um from the centre of C5 to X0/X1 (within %s um)" \
                    [join [lmap lane {0 1 2 3 4 5 6 7} {format %.1f [dict get $medians $lane]}] " "] $band_top $middle_offset $lane_slot]}]
}

# Scan chains, traced from each scan_in through SI and QN to its scan_out
# The nets behind a net through buffers and inverters, and the pins of other cells that they reach
proc fanout_through_buffers {net} {
    set nets [list $net]
    set pins {}
    for {set index 0} {$index < [llength $nets] && $index < 10000} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                set out [[[$iterm getInst] findITerm Y] getNet]
                if {$out ne "NULL" && $out ni $nets} {
                    lappend nets $out
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    list $nets $pins
}

set chain_faults {}
set chained {}
set lengths {}
set chain_count [expr {[setting CSI_SCAN_CHAINS_CORE] + [setting CSI_SCAN_CHAINS_CFG]}]
for {set index 0} {$index < $chain_count} {incr index} {
    set wanted_clock [expr {$index < [setting CSI_SCAN_CHAINS_CORE] ? "clk_core" : "clk_cfg"}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend chain_faults "chain $index has no scan_in or scan_out port"
        continue
    }
    set out_net [$scan_out getNet]
    set net [$scan_in getNet]
    set chain {}
    set reached 0
    while {$net ne "NULL" && [llength $chain] < 100000} {
        lassign [fanout_through_buffers $net] nets pins
        set next {}
        foreach iterm $pins {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            set reached [expr {![llength $next] && $out_net in $nets}]
            if {[llength $next] > 1} {
                lappend chain_faults "chain $index forks at [[lindex $chain end] getName]"
            }
            break
        }
        set next [lindex $next 0]
        if {[dict exists $chained [$next getName]]} {
            lappend chain_faults "[$next getName] stands in two chains"
            break
        }
        dict set chained [$next getName] $index
        lappend chain $next
        set net [[$next findITerm QN] getNet]
    }
    lappend lengths [llength $chain]
    if {!$reached} {
        lappend chain_faults "chain $index does not reach scan_out\[$index\]"
    }
    foreach inst $chain {
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock ne $wanted_clock} {
            lappend chain_faults "chain $index holds [$inst getName] on '$clock'"
        }
    }
    if {[llength $chain] && [synchronizer_first_stage [lindex $chain end]]} {
        lappend chain_faults "chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
    }
}
set unchained {}
set spare_flops 0
set plain_flops {}
set enable_faults {}
set scan_enable [[$block findBTerm scan_en] getNet]
# Whether a net comes from the target net through buffers and an even number of inverters
proc reaches {net target} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {$net eq $target} {
            return [expr {!$inverted}]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName] -> kind]} {
            return 0
        }
        set inverted [expr {$inverted ^ ($kind in {INV CKINV})}]
        set net [[first_input [$driver getInst]] getNet]
    }
    return 0
}

foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [spare_flop $inst]} {
        incr spare_flops
    } elseif {[string match SDFH* $master]} {
        if {![dict exists $chained [$inst getName]]} {
            lappend unchained [$inst getName]
        }
        if {![reaches [[$inst findITerm SE] getNet] $scan_enable]} {
            lappend enable_faults [$inst getName]
        }
    } elseif {[string match ICG* $master]} {
        if {![reaches [[$inst findITerm SE] getNet] $scan_enable]} {
            lappend enable_faults [$inst getName]
        }
    } elseif {[[$inst getMaster] isSequential] && ![string match DFFASRHQN* $master]} {
        lappend plain_flops "[$inst getName] ($master)"
    }
}
verdict scan_chains [expr {![llength $chain_faults] && ![llength $unchained] && ![llength $plain_flops]}] \
    [expr {[llength $chain_faults] + [llength $unchained] + [llength $plain_flops] ?
           [some [concat $chain_faults [lmap name $unchained {expr {"$name in no chain"}}] [lmap name $plain_flops {expr {"$name has no scan"}}]]] :
           "$chain_count chains of $lengths flops, one clock each, none ending on a synchronizer stage; $spare_flops spare flops outside them"}]
verdict scan_enable [expr {![llength $enable_faults]}] \
    [expr {[llength $enable_faults] ? [some $enable_faults] : "every SE pin, clock gates too, on scan_en through buffers"}]

puts "floorplan check: [expr {$failures ? "FAIL ($failures items)" : "PASS"}]"
