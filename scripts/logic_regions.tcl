# Logic regions of csi_top around the SRAM row, and their cell density
set region_density_limit 70.0

# Regions in um, from the SRAM places: the band under the SRAM row, the end columns west of C0 and
# east of PROJ, and the room under PROJ east of the narrow pair. Each column ends at core_top, the
# reduced core's top, which both revisions share.
proc logic_regions {block core_x0 core_y0 core_x1 core_top} {
    set west_bank {}
    set narrow {}
    set projection {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {$master eq "fakeram_256x128" && [regexp {gen_bank\\?\[0\\?\]} $name]} {
            lappend west_bank $inst
        } elseif {$master eq "fakeram7_256x32" && [regexp {gen_set\\?\[0\\?\].*u_narrow} $name]} {
            lappend narrow $inst
        } elseif {$master eq "fakeram7_64x256"} {
            lappend projection $inst
        }
    }
    if {[llength $west_bank] != 1 || [llength $narrow] != 1 || [llength $projection] != 1} {
        error "[llength $west_bank] C0, [llength $narrow] X0 and [llength $projection] PROJ SRAMs, where one of each bounds the regions"
    }

    set bank_box [[lindex $west_bank 0] getBBox]
    set narrow_box [[lindex $narrow 0] getBBox]
    set projection_box [[lindex $projection 0] getBBox]
    set row_bottom [ord::dbu_to_microns [$bank_box yMin]]
    set west_end [ord::dbu_to_microns [$bank_box xMin]]
    set east_start [ord::dbu_to_microns [$projection_box xMax]]
    list \
        [list south_band $core_x0 $core_y0 $core_x1 $row_bottom] \
        [list west_column $core_x0 $row_bottom $west_end $core_top] \
        [list east_column $east_start $row_bottom $core_x1 $core_top] \
        [list under_projection [ord::dbu_to_microns [$narrow_box xMax]] $row_bottom $east_start [ord::dbu_to_microns [$projection_box yMin]]]
}

proc region_overlap {box x0 y0 x1 y1} {
    lassign $box box_x0 box_y0 box_x1 box_y1
    expr {max(0, min($box_x1, $x1) - max($box_x0, $x0)) * max(0, min($box_y1, $y1) - max($box_y0, $y0))}
}

proc box_um {box} {
    lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}
}

# Per region: name, density in percent, cell area and row area in um2. Cells count with taps and
# without fill and decap, so a final layout reads as its placed design did.
proc region_densities {block regions} {
    set room [lrepeat [llength $regions] 0.0]
    foreach row [$block getRows] {
        set box [box_um [$row getBBox]]
        set index 0
        foreach region $regions {
            lset room $index [expr {[lindex $room $index] + [region_overlap $box {*}[lrange $region 1 4]]}]
            incr index
        }
    }

    set used [lrepeat [llength $regions] 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set box [box_um [$inst getBBox]]
        set index 0
        foreach region $regions {
            lset used $index [expr {[lindex $used $index] + [region_overlap $box {*}[lrange $region 1 4]]}]
            incr index
        }
    }

    set densities {}
    foreach region $regions region_room $room region_used $used {
        set density [expr {$region_room > 0 ? 100.0 * $region_used / $region_room : 0.0}]
        lappend densities [list [lindex $region 0] $density $region_used $region_room]
    }
    return $densities
}
