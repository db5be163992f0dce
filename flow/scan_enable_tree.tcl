# Splits placed items {x y object} in halves across their longer side until no part holds more than most.
proc split_by_place {items most} {
    if {[llength $items] <= $most} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $most] [split_by_place [lrange $sorted $half end] $most]]
}

# scan_en buffer tree
# Leaves drive up to 16 SE pins each, and each higher level up to 6 buffers of the one below, built
# over the sinks as the first global placement left them. The leaves and their nets are kept from
# later buffering and removal, which would otherwise rebuild them as a deep chain on the timed path
# from the port. The upper nets stay open to slew repair: kept as built, the two top buffers
# drove 330 ps over their half of the die, and with 16 loads a BUFx8 reached 650 ps. With 32 pins a
# leaf, one leaf whose flops placement had spread reached 383 ps at its far SE pin (limit 320), and
# 321 ps with 16 pins on BUFx4f, so the leaves are BUFx6f.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set root [[$block findBTerm scan_en] getNet]
set loads [loads_of $root]
set sinks [lmap iterm $loads {concat [[$iterm getInst] getLocation] [list $iterm]}]
set leaves {}
set level 0
set most 16
set buffer_cell BUFx6f_ASAP7_75t_R
while {[llength $sinks] > $most} {
    set parents {}
    set group_index 0
    foreach group [split_by_place $sinks $most] {
        set name "scan_en_${level}_$group_index"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "${name}_buffer"]
        set x 0
        set y 0
        foreach sink $group {
            lassign $sink sink_x sink_y iterm
            $iterm disconnect
            $iterm connect $net
            incr x $sink_x
            incr y $sink_y
        }
        [$buffer findITerm Y] connect $net
        if {$level == 0} {
            lappend leaves $buffer $net
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend parents [concat [$buffer getLocation] [list [$buffer findITerm A]]]
        incr group_index
    }
    puts "scan: scan_en level $level, [llength $parents] buffers of $buffer_cell"
    set sinks $parents
    set most 6
    set buffer_cell BUFx12f_ASAP7_75t_R
    incr level
}
foreach sink $sinks {
    [lindex $sink 2] connect $root
}
foreach object $leaves {
    $object setDoNotTouch 1
}
