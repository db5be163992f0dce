# SRAM clock gates beside their macros
# Each SRAM's clock comes through a clock gate of its own. The pin-edge channels hold no rows, so
# the gate goes on the free row position nearest to the macro's clock pin and is fixed there
# before global placement, which then draws its enable logic towards it. The gated net is a
# clock net from the gate to the pin. A partial blockage over the band is no bar to a gate, as long
# as the fixed cells under it stay within its density.
set block [ord::get_db_block]

proc site_free {block inst x y} {
    set master [$inst getMaster]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    foreach other $::csi_fixed_insts {
        set box [$other getBBox]
        if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
            return 0
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
            if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] >= 100} {
                return 0
            }
            # A partial blockage takes fixed cells up to its own density
            set used [expr {double([$master getWidth]) * [$master getHeight]}]
            foreach other $::csi_fixed_insts {
                set other_box [$other getBBox]
                if {[$other_box xMin] >= [$box xMin] && [$other_box xMax] <= [$box xMax] &&
                    [$other_box yMin] >= [$box yMin] && [$other_box yMax] <= [$box yMax]} {
                    set used [expr {$used + double([$other_box getDX]) * [$other_box getDY]}]
                }
            }
            if {$used > [$blockage getMaxDensity] / 100.0 * [$box getDX] * [$box getDY]} {
                return 0
            }
        }
    }
    return 1
}

set ::csi_fixed_insts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend ::csi_fixed_insts $inst
    }
}

set gates 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set pin [$macro findITerm clk]
    set net [$pin getNet]
    set gate ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq ""} {
        error "SRAM [$macro getName] has no clock gate of its own on its clock pin"
    }
    if {[llength [$net getITerms]] != 2} {
        error "the gated clock of [$macro getName] has other loads than the SRAM"
    }
    $net setSigType CLOCK

    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [$gate getMaster]
    set gate_width [$master getWidth]
    set gate_height [$master getHeight]

    # Rows by distance from the pin, then sites outwards along the row
    set candidates {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set row_y [$row_box yMin]
        set x [expr {$pin_x - $gate_width / 2}]
        set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - $gate_width))}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
        set distance [expr {abs($x + $gate_width / 2 - $pin_x) + abs($row_y + $gate_height / 2 - $pin_y)}]
        lappend candidates [list $distance $row $x]
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance row x
        set row_box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        for {set step 0} {$step < 40 && !$placed} {incr step} {
            foreach offset [list [expr {$step * $site_width}] [expr {-$step * $site_width}]] {
                set try_x [expr {$x + $offset}]
                if {$try_x < [$row_box xMin] || $try_x + $gate_width > [$row_box xMax]} continue
                if {[site_free $block $gate $try_x [$row_box yMin]]} {
                    $gate setOrient [$row getOrient]
                    $gate setLocation $try_x [$row_box yMin]
                    $gate setPlacementStatus FIRM
                    lappend ::csi_fixed_insts $gate
                    set placed 1
                    break
                }
            }
        }
        if {$placed} break
    }
    if {!$placed} {
        error "no free row position for the clock gate of [$macro getName]"
    }
    set gate_box [$gate getBBox]
    set distance [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - $pin_x) + abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - $pin_y)}]
    puts [format "sram gate: %s at (%.2f, %.2f), %.1f um from the clock pin of %s" [$gate getName] \
        [ord::dbu_to_microns [$gate_box xMin]] [ord::dbu_to_microns [$gate_box yMin]] \
        [ord::dbu_to_microns $distance] [$macro getName]]
    incr gates
}
if {$gates != 15} {
    error "placed $gates SRAM clock gates, planned 15"
}
