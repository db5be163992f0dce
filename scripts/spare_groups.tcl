# Spare cell groups: the mix of a group, the units that get two groups a grid cell, and the grid

# Kind and master of each cell of a group, west to east
set ::spare_group_cells {
    tiehi TIEHIx1_ASAP7_75t_R
    inv   INVx2_ASAP7_75t_R
    inv   INVx2_ASAP7_75t_R
    buf   BUFx4_ASAP7_75t_R
    nand  NAND2x1_ASAP7_75t_R
    nand  NAND2x1_ASAP7_75t_R
    aoi   AOI22x1_ASAP7_75t_R
    nor   NOR2x1_ASAP7_75t_R
    nor   NOR2x1_ASAP7_75t_R
    oai   OAI22x1_ASAP7_75t_R
    xor   XOR2x2_ASAP7_75t_R
    flop  SDFHx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}

proc spare_percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

# Box in um of the middle 90% of the cells' centres, in x and in y
proc spare_box {insts} {
    if {[llength $insts] == 0} {
        error "no cells to bound"
    }
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    list [spare_percentile $xs 0.05] [spare_percentile $ys 0.05] [spare_percentile $xs 0.95] [spare_percentile $ys 0.95]
}

# The port registers' first cells: what a port reaches through its buffers and inverters, loads of
# an input and the driver of an output
proc spare_port_cells {block pattern} {
    set cells {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                            lappend next [[$inst findITerm Y] getNet]
                        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                            lappend next [[$inst findITerm A] getNet]
                        }
                    } elseif {$inst ni $cells && ($depth > 0 || [$bterm getIoType] eq "OUTPUT" || [$iterm isInputSignal])} {
                        lappend cells $inst
                    }
                }
            }
            set nets [lsearch -all -inline -not $next NULL]
        }
    }
    return $cells
}

# Units around which the grid holds two groups a cell, by name and by port
proc spare_hot_boxes {block} {
    set members {register_block {} report_sequencer {} lane_band {}}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^\\?u_(regs|cfg_bridge)[./]} $name]} {
            dict lappend members register_block $inst
        } elseif {[regexp {^\\?u_report_seq[./]} $name]} {
            dict lappend members report_sequencer $inst
        } elseif {[regexp {^\\?u_mac_array[./]} $name]} {
            dict lappend members lane_band $inst
        }
    }
    dict set members estimate_registers [spare_port_cells $block est_*]
    dict set members report_registers [spare_port_cells $block rpt_*]
    set boxes {}
    dict for {name insts} $members {
        dict set boxes $name [spare_box $insts]
    }
    return $boxes
}

# Group sites {region x y} in um: a grid of cells no wider or taller than pitch over each region,
# a group at each cell's centre, or two at its quarter points where the cell overlaps a hot box
proc spare_group_sites {regions hot_boxes pitch} {
    set sites {}
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
        set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
        set step_x [expr {($x1 - $x0) / $columns}]
        set step_y [expr {($y1 - $y0) / $rows}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set cell_x0 [expr {$x0 + $column * $step_x}]
                set cell_y0 [expr {$y0 + $row * $step_y}]
                set cell_x1 [expr {$cell_x0 + $step_x}]
                set cell_y1 [expr {$cell_y0 + $step_y}]
                set centre_x [expr {($cell_x0 + $cell_x1) / 2}]
                set centre_y [expr {($cell_y0 + $cell_y1) / 2}]
                set hot 0
                foreach box $hot_boxes {
                    lassign $box box_x0 box_y0 box_x1 box_y1
                    if {$box_x0 < $cell_x1 && $box_x1 > $cell_x0 && $box_y0 < $cell_y1 && $box_y1 > $cell_y0} {
                        set hot 1
                    }
                }
                if {$hot} {
                    lappend sites [list $name [expr {$centre_x - $step_x / 4}] $centre_y]
                    lappend sites [list $name [expr {$centre_x + $step_x / 4}] $centre_y]
                } else {
                    lappend sites [list $name $centre_x $centre_y]
                }
            }
        }
    }
    return $sites
}
