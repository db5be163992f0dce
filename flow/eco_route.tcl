# Metal-only ECO: routes the changed nets on M2 to M5 in a scratch session from the DEF
set work $::env(ECO_WORK_DIR)
set summary [open $work/route_summary.txt w]

proc note {line} {
    puts "eco_route: $line"
    puts $::summary $line
    flush $::summary
}

proc fail {line} {
    note "FAIL $line"
    close $::summary
    exit 1
}

proc read_words {path} {
    set lines {}
    set stream [open $path]
    foreach line [split [read $stream] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {$line ne ""} {
            lappend lines [regexp -all -inline {\S+} $line]
        }
    }
    close $stream
    return $lines
}

proc microns {dbu} {
    format %.3f [ord::dbu_to_microns $dbu]
}

# Technology and layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
note "layout $::env(ECO_DEF_IN)"

set route_layers {M2 M3 M4 M5}
set upper_bound [[$tech findLayer V5] getNumber]

proc shapes_of {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            lappend shapes [list via $via $x $y]
        } else {
            lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$iterator isPatch]]
        }
    }
    return $shapes
}

proc highest_layer {shapes} {
    set highest 0
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            set layer [[lindex $shape 1] getTopLayer]
        } else {
            set layer [lindex $shape 1]
        }
        set highest [expr {max($highest, [$layer getNumber])}]
    }
    return $highest
}

# Nets to route in full
set route_nets {}
foreach words [read_words $::env(ECO_ROUTE_NETS)] {
    if {[llength $words] != 1} {
        fail "ECO_ROUTE_NETS: one net a line, read '$words'"
    }
    set net [$block findNet [lindex $words 0]]
    if {$net eq "NULL"} {
        fail "route net $words is not in the layout"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        fail "route net $words is a supply or special net"
    }
    if {$net in $route_nets} {
        fail "route net $words is listed twice"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [shapes_of $wire]
        if {[highest_layer $shapes] >= $upper_bound} {
            fail "route net $words has wiring on V5 or above, which this stage must not change"
        }
        odb::dbWire_destroy $wire
        note "route net $words: [llength $shapes] old shapes below V5 removed"
    }
    lappend route_nets $net
}

# Tapped nets and their new pins
set taps {}
foreach words [read_words $::env(ECO_TAPS)] {
    set name [lindex $words 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "tapped net $name is not in the layout"
    }
    if {$net in $route_nets} {
        fail "net $name is both routed and tapped"
    }
    if {[$net getWire] eq "NULL"} {
        fail "tapped net $name has no wiring"
    }
    if {[llength $words] < 2} {
        fail "tap of $name names no pin"
    }
    foreach pin [lrange $words 1 end] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "tap pin $pin is not in the layout"
        }
        if {[$iterm getNet] ne $net} {
            fail "tap pin $pin is not on $name in the layout"
        }
        dict lappend taps $name $iterm
    }
}
note "nets to route: [llength $route_nets], tapped nets: [dict size $taps]"

# An unwired net with two or more pins that is not listed would stay open
set unlisted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || $net in $route_nets} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unlisted [$net getName]
    }
}
if {[llength $unlisted]} {
    fail "unwired nets that are not listed to route: [lrange $unlisted 0 9]"
}

# Held nets
# The router moves wires of other nets to make way, whatever their wire type or dont_touch. Each
# net that is not routed here becomes special, with its wires as special wires, which the router
# takes as fixed metal. The tapped nets are held the same way.
set held 0
set held_shapes 0
set tap_shapes {}
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $route_nets} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [shapes_of $wire]
        if {[dict exists $taps [$net getName]]} {
            dict set tap_shapes [$net getName] $shapes
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
        }
        odb::dbWire_destroy $wire
        incr held
        incr held_shapes [llength $shapes]
    }
    $net setSpecial
}
note "held nets: $held, with $held_shapes shapes as special wires"

# Tap points
# The new pins of a tapped net move to a branch net, whose route ends on a pin on the layer next
# to one of the tapped net's segments. The splice joins the branch to the segment with one via
# there and puts the branch's wires into the tapped net.
proc via_boxes {via} {
    set boxes {}
    foreach box [$via getBoxes] {
        dict set boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc joining_via {lower upper} {
    foreach via [$::tech getVias] {
        if {[$via isDefault] && [[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper} {
            return $via
        }
    }
    error "no default via from $lower to $upper"
}

proc moved {box x y} {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
}

proc gap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {max(max($bx1 - $ax2, $ax1 - $bx2), max($by1 - $ay2, $ay1 - $by2))}
}

# Shapes of a held net on one layer, vias taken apart into their boxes
proc layer_boxes {shapes layer_name} {
    set boxes {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            set parts [via_boxes $via]
            if {[dict exists $parts $layer_name]} {
                lappend boxes [moved [dict get $parts $layer_name] $x $y]
            }
        } elseif {[[lindex $shape 1] getName] eq $layer_name} {
            lappend boxes [lrange $shape 2 5]
        }
    }
    return $boxes
}

# Points on the tapped net's segments where a via to the next layer up or down fits inside the
# segment, on a track of that next layer, nearest the new pins first
proc tap_candidates {shapes pins} {
    set candidates {}
    foreach shape $shapes {
        lassign $shape kind layer x1 y1 x2 y2 patch
        if {$kind ne "rect" || $patch || [$layer getName] ni $::route_layers} continue
        set index [lsearch $::route_layers [$layer getName]]
        foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
            if {$neighbour < 0 || $neighbour >= [llength $::route_layers]} continue
            set pad_layer [lindex $::route_layers $neighbour]
            set via [expr {$neighbour > $index ? [joining_via [$layer getName] $pad_layer] : [joining_via $pad_layer [$layer getName]]}]
            set boxes [via_boxes $via]
            lassign [dict get $boxes [$layer getName]] px1 py1 px2 py2
            set grid [$::block findTrackGrid [$::tech findLayer $pad_layer]]
            if {$x2 - $x1 >= $y2 - $y1} {
                set y [expr {($y1 + $y2) / 2}]
                if {$y + $py1 < $y1 || $y + $py2 > $y2} continue
                set points [lmap x [$grid getGridX] {expr {$x + $px1 >= $x1 && $x + $px2 <= $x2 ? [list $x $y] : [continue]}}]
            } else {
                set x [expr {($x1 + $x2) / 2}]
                if {$x + $px1 < $x1 || $x + $px2 > $x2} continue
                set points [lmap y [$grid getGridY] {expr {$y + $py1 >= $y1 && $y + $py2 <= $y2 ? [list $x $y] : [continue]}}]
            }
            foreach point $points {
                lassign $point x y
                set distance [tcl::mathfunc::min {*}[lmap pin $pins {
                    set box [$pin getBBox]
                    expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}
                }]]
                lappend candidates [list $distance $x $y [$layer getName] $pad_layer $via]
            }
        }
    }
    lsort -integer -index 0 $candidates
}

# Violations of a trial via, less the pad's own minimum area, which the branch's wire makes up
proc tap_violations {report pad_layer} {
    set stream [open $report]
    set text [string trim [read $stream]]
    close $stream
    if {$text eq ""} {
        return {}
    }
    if {![string match "violation type:*" $text]} {
        error "unread report $report"
    }
    set violations {}
    foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        set entry [string trim $entry]
        if {[string match "Min Area*" $entry] && [string match "*on Layer $pad_layer" $entry]} continue
        set layer ""
        regexp {on Layer (\S+)} $entry -> layer
        lappend violations "[lindex [split $entry \n] 0] on $layer"
    }
    return $violations
}

# A candidate must keep clear of the tapped net's own metal on the pad layer and of its own cuts,
# because in this session the pad belongs to the branch, and must pass the checker with the via
# drawn as part of the tapped net
set tap_margin [ord::microns_to_dbu 0.1]
set check_margin [ord::microns_to_dbu 0.5]
set tap_tries 40
set joins [open $work/joins.txt w]
set branch_index 0
dict for {name pins} $taps {
    set net [$block findNet $name]
    set shapes [dict get $tap_shapes $name]
    set swire [lindex [$net getSWires] 0]
    set chosen {}
    set tried 0
    set rejected {}
    foreach candidate [tap_candidates $shapes $pins] {
        if {$tried >= $tap_tries} break
        lassign $candidate distance x y segment_layer pad_layer via
        set boxes [via_boxes $via]
        set pad [moved [dict get $boxes $pad_layer] $x $y]
        set cut_layer [[$via getBottomLayer] getUpperLayer]
        set cut [moved [dict get $boxes [$cut_layer getName]] $x $y]
        set clear 1
        foreach box [layer_boxes $shapes $pad_layer] {
            if {[gap $box $pad] < $tap_margin} {
                set clear 0
            }
        }
        foreach box [layer_boxes $shapes [$cut_layer getName]] {
            if {[gap $box $cut] < $tap_margin} {
                set clear 0
            }
        }
        if {!$clear} continue
        incr tried
        lassign $pad x1 y1 x2 y2
        set area [list [expr {$x1 - $check_margin}] [expr {$y1 - $check_margin}] [expr {$x2 + $check_margin}] [expr {$y2 + $check_margin}]]

        # Only what the via adds counts: the held metal of the scratch session can read as small
        # pieces where its wires were split into special wires
        drt::check_drc -output_file $work/tap_before.rpt -box $area
        set before [tap_violations $work/tap_before.rpt $pad_layer]
        set trial [odb::dbSBox_create $swire $via $x $y NONE]
        drt::check_drc -output_file $work/tap_check.rpt -box $area
        odb::dbSBox_destroy $trial
        set violations {}
        foreach violation [tap_violations $work/tap_check.rpt $pad_layer] {
            set index [lsearch -exact $before $violation]
            if {$index >= 0} {
                set before [lreplace $before $index $index]
            } else {
                lappend violations $violation
            }
        }
        if {[llength $violations] == 0} {
            set chosen [list $x $y $segment_layer $pad_layer $via $pad $cut $cut_layer $distance]
            break
        }
        foreach violation $violations {
            dict incr rejected [string trim $violation]
        }
    }
    dict for {violation count} $rejected {
        note "tap $name: $count [expr {$count == 1 ? "point" : "points"}] rejected for $violation"
    }
    if {$chosen eq ""} {
        fail "no clean tap point on $name within $tried checked points"
    }
    lassign $chosen x y segment_layer pad_layer via pad cut cut_layer distance

    # Branch net with a pin on the pad
    # The joining via is not drawn in this session, so an obstruction on its cut keeps the new
    # vias of every routed net at cut spacing from it.
    incr branch_index
    while {[$block findNet eco_branch_$branch_index] ne "NULL" || [$block findBTerm eco_tap_$branch_index] ne "NULL"} {
        incr branch_index
    }
    set branch [odb::dbNet_create $block eco_branch_$branch_index]
    foreach pin $pins {
        $pin disconnect
        $pin connect $branch
    }
    set bterm [odb::dbBTerm_create $branch eco_tap_$branch_index]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $pad_layer] {*}$pad
    $bpin setPlacementStatus FIRM
    odb::dbObstruction_create $block $cut_layer {*}$cut
    lappend route_nets $branch
    puts $joins "$name [$branch getName] $segment_layer $x $y [$via getName] $pad_layer $pad"
    note "tap $name: [$via getName] at ([microns $x], [microns $y]) on its $segment_layer segment, pad on $pad_layer,\
        [microns $distance] um from the nearest new pin, point $tried checked; pins [lmap pin $pins {concat [[$pin getInst] getName]/[[$pin getMTerm] getName]}]"
}
close $joins

# Route
proc placement {} {
    lmap inst [$::block getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}
}
set placement_before [placement]
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
global_route -verbose
detailed_route -output_drc $work/route_drc.rpt -verbose 1

set violations 0
if {[file exists $work/route_drc.rpt] && [file size $work/route_drc.rpt] > 0} {
    set stream [open $work/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    set violations [expr {max($violations, 1)}]
}
note "router violations: $violations"

set unrouted {}
foreach net $route_nets {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        note "route net [$net getName]: $pins pin, nothing to route"
    } elseif {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
source $::env(ECO_ROUTE_WIRING_HOOK)
note "wiring faults after routing: $wiring_faults"

# The splice takes wiring alone, so the router must have left every cell as it was
if {[placement] ne $placement_before} {
    fail "the router added, removed or moved cells"
}

write_def $work/scratch.def
if {$violations > 0} {
    fail "the router left $violations violations ($work/route_drc.rpt)"
}
if {[llength $unrouted]} {
    fail "nets left without wiring: $unrouted"
}
if {$wiring_faults > 0} {
    fail "the routed nets have $wiring_faults wiring faults"
}
note "PASS"
close $summary
