# SRAM row along the north side, under the reserved strip and the reduced outline's north margin.
# From west to east: C0..C9, CF0, CF1, X0 over X1, PROJ. Columns stand in pairs whose pin edges face
# each other across a pin channel, and pairs stand back to back. Every macro is mirrored about x, so
# its clock, address and control pins face the logic band.
set block [ord::get_db_block]
set die_height [expr {$::env(CSI_DIE_HEIGHT)}]
set channel [expr {$::env(CSI_PIN_CHANNEL)}]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# The core ends with the last whole row under the reduced outline's core top, and the SRAMs end there too
set row_top [ord::dbu_to_microns [$core yMax]]
if {$row_top > $::env(CSI_CORE_TOP) + 1e-6 || $row_top < $::env(CSI_CORE_TOP) - 0.27} {
    error "the core ends at $row_top um, planned one row under $::env(CSI_CORE_TOP) um at most"
}

# Find the macros by master, then by their bank or set index
set channel_banks {}
set wide_sets {}
set narrow_sets {}
set projection {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128" && [regexp {gen_bank\\?\[([0-9]+)\\?\]} $name -> index]} {
        dict set channel_banks $index $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {gen_set\\?\[([0-9]+)\\?\].*u_wide} $name -> index]} {
        dict set wide_sets $index $inst
    } elseif {$master eq "fakeram7_256x32" && [regexp {gen_set\\?\[([0-9]+)\\?\].*u_narrow} $name -> index]} {
        dict set narrow_sets $index $inst
    } elseif {$master eq "fakeram7_64x256"} {
        lappend projection $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "SRAM [$inst getName] ($master) has no place in the plan"
    }
}
if {[dict size $channel_banks] != 10 || [dict size $wide_sets] != 2 || [dict size $narrow_sets] != 2 || [llength $projection] != 1} {
    error "expected 10 channel banks, 2 wide and 2 narrow coefficient sets and 1 projection SRAM;\
           found [dict size $channel_banks], [dict size $wide_sets], [dict size $narrow_sets], [llength $projection]"
}

set columns {}
foreach index [lsort -integer [dict keys $channel_banks]] {
    lappend columns [list [dict get $channel_banks $index]]
}
lappend columns [list [dict get $wide_sets 0]] [list [dict get $wide_sets 1]]
lappend columns [list [dict get $narrow_sets 0] [dict get $narrow_sets 1]]
lappend columns $projection

# Place the columns from west to east
set x [expr {$core_left + $::env(CSI_END_COLUMN)}]
set column_index 0
set placed {}
foreach column $columns {
    # The west column of a pair turns its pins east (R180), the east column keeps them west (MX)
    set facing_east [expr {$column_index % 2 == 0}]
    set orientation [expr {$facing_east ? "R180" : "MX"}]
    set width 0.0
    set top $row_top
    foreach inst $column {
        set master [$inst getMaster]
        set macro_width [ord::dbu_to_microns [$master getWidth]]
        set macro_height [ord::dbu_to_microns [$master getHeight]]
        set width [expr {max($width, $macro_width)}]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $macro_height}]] -orientation $orientation

        # Snapping to the tracks may lift a macro over the core top: step it down by the M4 pitch
        while {[ord::dbu_to_microns [[$inst getBBox] yMax]] > $row_top + 1e-6} {
            set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - 0.048}]
            $inst setPlacementStatus PLACED
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        }
        $inst setPlacementStatus LOCKED

        # A stacked pair keeps a halo apart: the lower macro's first read pin lies 48 nm under its
        # top edge, too close to the upper one's obstruction for a wire.
        set top [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $::env(CSI_MACRO_HALO)}]
        lappend placed $inst
    }
    set x [expr {$x + $width + ($facing_east ? $channel : 0.0)}]
    incr column_index
}

# Legality: inside the core, on the manufacturing grid, no overlap
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
if {[ord::dbu_to_microns [[[lindex $placed end] getBBox] xMax]] > $core_right - $::env(CSI_END_COLUMN) + 1.0} {
    error "the SRAM row leaves less than the planned end column in the east"
}

# Reserved strip and the reduced outline's north margin: no cells
create_blockage -region [list $core_left $row_top $core_right $die_height]

# Pin channels between facing pin edges: no cells
for {set pair 0} {$pair < [llength $columns]} {incr pair 2} {
    set west_column [lindex $columns $pair]
    set east_column [lindex $columns [expr {$pair + 1}]]
    set west_box [[lindex $west_column 0] getBBox]
    set east_box [[lindex $east_column 0] getBBox]
    set bottom [expr {max([[[lindex $west_column end] getBBox] yMin], [[[lindex $east_column end] getBBox] yMin])}]
    set top [expr {min([$west_box yMax], [$east_box yMax])}]
    create_blockage -region [list [ord::dbu_to_microns [$west_box xMax]] [ord::dbu_to_microns $bottom] \
                                  [ord::dbu_to_microns [$east_box xMin]] [ord::dbu_to_microns $top]]
}

# Logic regions that fill most as the tree, hold repair and timing repair add cells: the column west
# of the first channel bank and the room under the projection buffer. At 833 ps they grew by 13
# points after global placement, past the floorplan check's 70%. A partial blockage at 85% holds them
# near 55% in global placement, whose own target is 65%. They are taken away after global placement.
set first_bank [$block findInst {u_chan_buf.gen_bank[0].u_sram.u_macro}]
set narrow [$block findInst {u_coef_buf.gen_set[1].u_narrow.u_macro}]
set projection [$block findInst {u_proj_buf.u_sram.u_macro}]
set core [$block getCoreArea]
set bank_box [$first_bank getBBox]
set narrow_box [$narrow getBBox]
set projection_box [$projection getBBox]
create_blockage -max_density 85 -region [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$bank_box yMin]] \
    [ord::dbu_to_microns [$bank_box xMin]] [ord::dbu_to_microns [$bank_box yMax]]]
create_blockage -max_density 85 -region [list [ord::dbu_to_microns [$narrow_box xMax]] [ord::dbu_to_microns [$bank_box yMin]] \
    [ord::dbu_to_microns [$projection_box xMax]] [ord::dbu_to_microns [$projection_box yMin]]]

foreach inst $placed {
    set box [$inst getBBox]
    puts [format "macro %-45s %-16s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
