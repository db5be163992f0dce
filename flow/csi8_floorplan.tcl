# Floorplan of csi8: the base's SRAM row and pin channels (flow/macros.tcl), then regions that hold
# the lanes in the south band in the order of their selected ports. Lane k serves selected ports k
# and k + 8, so lane 0 stands furthest west. The lanes are centred under the channel buffer's east
# half and the coefficient buffer, whose 160-bit word and the shared DFT weight fan out to every
# lane, and the DFT generator and the array's dump gather stand in a slot at their centre, so that
# no lane is more than half the span from either. The quantizer stands under PROJ. The regions
# guide global placement only: its hook removes them, so that repair and legalizing are free.
source flow/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]

proc sram_box {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no SRAM $name"
    }
    set box [$inst getBBox]
    lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}
}

# Span of the lanes' centre, from the SRAM places
lassign [sram_box $block {u_chan_buf.gen_bank[5].u_sram.u_macro}] east_half_west row_bottom
lassign [sram_box $block {u_coef_buf.gen_set[1].u_narrow.u_macro}] - narrow_bottom narrow_east
lassign [sram_box $block {u_proj_buf.u_sram.u_macro}] projection_west projection_bottom projection_east
set row_bottom [expr {min($row_bottom, $narrow_bottom)}]
set centre [expr {($east_half_west + $narrow_east) / 2.0}]

# Slots of equal width, west to east: lanes 0 to 3, the centre slot, lanes 4 to 7
set lane_slot $::env(CSI8_LANE_SLOT)
set centre_slot $::env(CSI8_CENTRE_SLOT)
set span [expr {8 * $lane_slot + $centre_slot}]
set west [expr {$centre - $span / 2.0}]
set east [expr {$centre + $span / 2.0}]
# The band's ends keep at least half an end column's width for capture and the delay selector
if {$west < [ord::dbu_to_microns [$core xMin]] + $::env(CSI_END_COLUMN) / 2.0 ||
    $east > [ord::dbu_to_microns [$core xMax]] - $::env(CSI_END_COLUMN) / 2.0} {
    error [format "the lane span %.1f to %.1f um leaves too little of the band at its ends" $west $east]
}

# Unit of each cell. Registers, clock gates and SRAM wrappers carry their unit's name. The logic
# between them has none, so each such cell takes the region that most of its named or already
# labelled neighbours have, over a few passes, and the rest stays free. Nets of more than 24 pins
# (resets, enables, the broadcast words) say nothing about where a cell belongs.
proc named_region {name} {
    if {[regexp {^u_mac_array\.gen_lane\\?\[([0-7])\\?\]\.} $name -> lane]} {
        return lane$lane
    }
    if {[regexp {^(u_dft_weight|u_mac_array)\.} $name]} {
        return centre
    }
    if {[regexp {^u_quant\.} $name]} {
        return quantizer
    }
    return free
}

set labels [dict create]
set neighbours [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {^_[0-9]+_$} $name]} {
        dict set labels $inst [named_region $name]
        continue
    }
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst} {
                lappend others $other_inst
            }
        }
    }
    dict set neighbours $inst $others
}
for {set pass 0} {$pass < 6} {incr pass} {
    set assigned 0
    dict for {inst others} $neighbours {
        if {[dict exists $labels $inst]} continue
        set votes [dict create]
        foreach other $others {
            if {[dict exists $labels $other]} {
                dict incr votes [dict get $labels $other]
            }
        }
        if {[dict size $votes] == 0} continue
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set labels $inst $best
        incr assigned
    }
    if {$assigned == 0} break
}

# Regions, filled from the labels
proc unit_region {block name boxes labels} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap um $box {ord::microns_to_dbu $um}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set members 0
    set area 0.0
    dict for {inst label} $labels {
        if {$label eq $name} {
            $region addInst $inst
            incr members
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    if {$members == 0} {
        error "region $name holds no cell"
    }
    set room 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
    }
    puts [format "region %-10s %6d cells, %7.1f um2 in %7.1f um2 (%4.1f%%): %s" $name $members $area $room \
        [expr {100.0 * $area / $room}] [join [lmap box $boxes {format "(%.2f %.2f %.2f %.2f)" {*}$box}] " "]]
}

for {set lane 0} {$lane < 8} {incr lane} {
    set x [expr {$west + $lane * $lane_slot + ($lane >= 4 ? $centre_slot : 0.0)}]
    unit_region $block lane$lane [list [list $x $core_bottom [expr {$x + $lane_slot}] $row_bottom]] $labels
}
set x [expr {$west + 4 * $lane_slot}]
unit_region $block centre [list [list $x $core_bottom [expr {$x + $centre_slot}] $row_bottom]] $labels

# Quantizer: under PROJ, east of the narrow coefficient SRAMs
unit_region $block quantizer [list [list $narrow_east $row_bottom $projection_east $projection_bottom]] $labels
