# Spare cells for metal-only changes
# Groups stand on a grid over the four logic regions, one group per grid cell, and two where the
# cell overlaps the register block, the report sequencer, the port registers or the lane band. A
# group is a row of cells with its own tie cells: gate inputs tied, outputs open, gates dont_touch.
# The flop is clocked from clk_core ahead of the tree, so the tree builder balances it like any
# register; dont_touch on a flop would stop the tree builder, so the flop has none.
source flow/netlist_query.tcl
source scripts/logic_regions.tcl
source scripts/spare_groups.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Regions and hot boxes
set core [$block getCoreArea]
set core_top $::env(CSI_CORE_TOP)
set regions [logic_regions $block [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] $core_top]
set hot_boxes [spare_hot_boxes $block]
foreach {name box} $hot_boxes {
    puts [format "spare: hot box %-16s (%.1f, %.1f) to (%.1f, %.1f)" $name {*}$box]
}
set sites [spare_group_sites $regions [dict values $hot_boxes] $::env(CSI_SPARE_PITCH)]

# Tie and clock nets
set clock_net [[$block findBTerm clk_core] getNet]
if {$clock_net eq "NULL" || [$clock_net getName] ne "clk_core"} {
    error "the clk_core port drives no net named clk_core"
}

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc new_inst {block db master_name name x y} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# One group a site: cells left to right from the site's west end, on the row under the site
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set groups 0
set counts {}
foreach site $sites {
    lassign $site region x y
    set group [format spare_%03d $groups]
    set x [ord::microns_to_dbu $x]
    set y [expr {[ord::microns_to_dbu $y] / $row_height * $row_height}]
    set width 0
    foreach {kind master} $::spare_group_cells {
        incr width [[$db findMaster $master] getWidth]
    }
    set x [expr {$x - $width / 2}]

    set high [new_net $block ${group}_high]
    set low [new_net $block ${group}_low]
    set index 0
    foreach {kind master} $::spare_group_cells {
        set inst [new_inst $block $db $master ${group}_${kind}_$index $x $y]
        incr x [[$inst getMaster] getWidth]
        dict incr counts $master
        incr index
        switch -glob $master {
            TIEHI* {
                [$inst findITerm H] connect $high
            }
            TIELO* {
                [$inst findITerm L] connect $low
            }
            SDFH* {
                foreach pin {D SI SE} {
                    [$inst findITerm $pin] connect $low
                }
                [$inst findITerm CLK] connect $clock_net
            }
            default {
                # NAND-type gates and the inverters and buffer rest high, NOR-type and XOR low
                set tie [expr {[regexp {^(NAND|AOI|INV|BUF)} $master] ? $high : $low}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie
                    }
                }
                $inst setDoNotTouch 1
            }
        }
    }
    incr groups
}
global_connect

dict for {master count} $counts {
    puts [format "spare: %-24s %4d" $master $count]
}
set area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        set area [expr {$area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    }
}
puts [format "spare: %d groups, %.1f um2" $groups $area]
