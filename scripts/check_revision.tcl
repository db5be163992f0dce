# The reduced revision of csi_top held to its base layout.
# BASE=base.def REVISION=reduced.def [CONFIG=flow/config.mk] openroad -exit -no_init scripts/check_revision.tcl
# Prints one line per item and ends with 'revision check: PASS' or 'revision check: FAIL'.
set failures 0
proc verdict {item passed detail} {
    puts [format "%-4s %-18s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}
proc give_up {reason} {
    puts "FAIL inputs             $reason"
    puts "revision check: FAIL"
    exit 1
}
proc some {items} {
    if {[info exists ::env(CHECK_VERBOSE)]} { return $items }
    set shown [lrange $items 0 4]
    expr {[llength $items] > 5 ? "$shown ... ([llength $items] in all)" : $shown}
}

# Inputs
foreach name {BASE REVISION} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        give_up "set $name to a DEF file"
    }
}
set config_file [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]
if {![file exists $config_file]} {
    give_up "no layout settings $config_file"
}
set settings {}
set config [open $config_file]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {CSI_CORE_MARGIN CSI_STRIP_PERCENT} {
    if {![dict exists $settings $name]} {
        give_up "$name is not set in $config_file"
    }
}

# Layouts
# Each DEF goes into a database of its own, because the two designs share one name.
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    lappend lefs $platform/lef/$sram.lef
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc read_layout {path} {
    set db [odb::dbDatabase_create]
    foreach lef $::lefs {
        if {![file exists $lef]} {
            give_up "no LEF $lef"
        }
        odb::read_lef $db $lef
    }
    if {[catch {odb::read_def [$db getTech] $path} chip] || $chip eq "NULL" || $chip eq ""} {
        give_up "could not read $path"
    }
    set block [$chip getBlock]
    set layout [dict create dbu [[$db getTech] getDbUnitsPerMicron] die [box_of [$block getDieArea]] \
        rows {} srams {} cells {} taps {} pins {}]

    foreach row [$block getRows] {
        dict lappend layout rows [list [$row getName] {*}[box_of [$row getBBox]]]
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set place [list $name {*}[$inst getLocation] [$inst getOrient]]
        if {[$master isBlock]} {
            dict set layout srams [$inst getName] $place
        } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
            dict set layout taps [$inst getName] $place
        } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $name]} {
            continue
        } else {
            dict set layout cells [$inst getName] $place
        }
    }

    # Signal pins: each shape as layer and box, and the bounding box of them all
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set shapes {}
        set x0 Inf
        set y0 Inf
        set x1 -Inf
        set y1 -Inf
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [expr {[$box getTechLayer] eq "NULL" ? "none" : [[$box getTechLayer] getName]}]
                lappend shapes [list $layer {*}[box_of $box]]
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
        }
        if {![llength $shapes]} {
            give_up "pin [$bterm getName] of $path has no shape"
        }
        dict set layout pins [$bterm getName] [dict create shapes [lsort $shapes] box [list $x0 $y0 $x1 $y1]]
    }
    odb::dbDatabase_destroy $db
    return $layout
}

set base [read_layout $::env(BASE)]
set revision [read_layout $::env(REVISION)]
if {[dict get $base dbu] != [dict get $revision dbu]} {
    give_up "the layouts differ in database units"
}
set dbu [dict get $base dbu]
proc um {value} {
    expr {$value / double($::dbu)}
}
lassign [dict get $base die] base_x0 base_y0 base_x1 base_y1
lassign [dict get $revision die] x0 y0 x1 y1
set base_height [expr {$base_y1 - $base_y0}]
set height [expr {$y1 - $y0}]
set strip [expr {$base_height - $height}]

# SRAMs: same instances, places and orientations
set sram_faults {}
dict for {name place} [dict get $base srams] {
    if {![dict exists $revision srams $name]} {
        lappend sram_faults "$name missing"
    } elseif {[dict get $revision srams $name] ne $place} {
        lappend sram_faults "$name [lrange $place 1 end] -> [lrange [dict get $revision srams $name] 1 end]"
    }
}
dict for {name place} [dict get $revision srams] {
    if {![dict exists $base srams $name]} {
        lappend sram_faults "$name added"
    }
}
set sram_count [dict size [dict get $base srams]]
verdict srams [expr {$sram_count > 0 && ![llength $sram_faults]}] \
    [expr {[llength $sram_faults] ? [some $sram_faults] : "$sram_count SRAMs, each at its base place and orientation"}]

# Die: width and origin kept, height the base's less the strip, on the database grid
set ratio [expr {(100 - [dict get $settings CSI_STRIP_PERCENT]) / 100.0}]
set wanted_height [expr {round($base_height * $ratio)}]
verdict die_width [expr {$x0 == $base_x0 && $y0 == $base_y0 && $x1 == $base_x1}] \
    [format "%.3f um from (%.3f, %.3f), base %.3f um from (%.3f, %.3f)" [um [expr {$x1 - $x0}]] [um $x0] [um $y0] \
        [um [expr {$base_x1 - $base_x0}]] [um $base_x0] [um $base_y0]]
verdict die_height [expr {$height == $wanted_height}] \
    [format "%.3f um, %.2f of the base's %.3f um is %.3f um" [um $height] $ratio [um $base_height] [um $wanted_height]]

# Core margin: every row inside the reduced die less the margin, and under the reduced height
# less the margin, where the die itself is too tall
set margin [expr {round([dict get $settings CSI_CORE_MARGIN] * $dbu)}]
set core_top [expr {min($y1, $y0 + $wanted_height) - $margin}]
set row_faults {}
set row_top -Inf
foreach row [dict get $revision rows] {
    lassign $row row_name row_x0 row_y0 row_x1 row_y1
    set row_top [expr {max($row_top, $row_y1)}]
    if {$row_x0 < $x0 + $margin || $row_y0 < $y0 + $margin || $row_x1 > $x1 - $margin || $row_y1 > $core_top} {
        lappend row_faults [format "%s at (%.3f, %.3f)-(%.3f, %.3f)" $row_name [um $row_x0] [um $row_y0] [um $row_x1] [um $row_y1]]
    }
}
set row_count [llength [dict get $revision rows]]
verdict core_margin [expr {$row_count > 0 && ![llength $row_faults]}] \
    [expr {[llength $row_faults] ? [some $row_faults] : [format "%d rows, top row ends at %.3f um, core top %.3f um" \
        $row_count [um $row_top] [um $core_top]]}]

# North pins
# A north pin of the base lies wholly within 0.5 um of its north edge. In the revision it keeps
# its x, layer and shape, and moves down by the strip.
set near [expr {round(0.5 * $dbu)}]
proc north_pins {layout top} {
    set pins {}
    dict for {name pin} [dict get $layout pins] {
        lassign [dict get $pin box] pin_x0 pin_y0
        if {$pin_y0 > $top - $::near} {
            lappend pins [list $name $pin_x0]
        }
    }
    lmap entry [lsort -integer -index 1 [lsort -index 0 $pins]] {lindex $entry 0}
}
set base_north [north_pins $base $base_y1]
set revision_north [north_pins $revision $y1]
set missing {}
set added {}
foreach name $base_north {
    if {$name ni $revision_north} {
        lappend missing $name
    }
}
foreach name $revision_north {
    if {$name ni $base_north} {
        lappend added $name
    }
}
verdict north_pin_set [expr {[llength $base_north] > 0 && ![llength $missing] && ![llength $added]}] \
    [expr {[llength $missing] + [llength $added] ? "not at the north edge: [some $missing]; new there: [some $added]" \
        : "[llength $base_north] pins within 0.5 um of the north edge in both"}]

set x_faults {}
set shape_faults {}
set shift_faults {}
set inside_faults {}
foreach name $base_north {
    if {![dict exists $revision pins $name]} {
        lappend x_faults "$name missing"
        continue
    }
    set base_shapes [dict get $base pins $name shapes]
    set shapes [dict get $revision pins $name shapes]
    lassign [dict get $base pins $name box] base_pin_x0 base_pin_y0 base_pin_x1
    lassign [dict get $revision pins $name box] pin_x0 pin_y0 pin_x1 pin_y1
    if {$pin_x0 != $base_pin_x0 || $pin_x1 != $base_pin_x1} {
        lappend x_faults [format "%s at %.3f um, base %.3f um" $name [um $pin_x0] [um $base_pin_x0]]
    }
    set sizes [lmap shape $shapes {lassign $shape layer a b c d; list $layer [expr {$c - $a}] [expr {$d - $b}]}]
    set base_sizes [lmap shape $base_shapes {lassign $shape layer a b c d; list $layer [expr {$c - $a}] [expr {$d - $b}]}]
    if {[lsort $sizes] ne [lsort $base_sizes]} {
        lappend shape_faults "$name $sizes, base $base_sizes"
    }
    set heights [lmap shape $shapes {lassign $shape layer a b c d; list $layer $b $d}]
    set base_heights [lmap shape $base_shapes {lassign $shape layer a b c d; list $layer [expr {$b - $strip}] [expr {$d - $strip}]}]
    if {$pin_y0 != $base_pin_y0 - $strip || [lsort $heights] ne [lsort $base_heights]} {
        lappend shift_faults [format "%s down by %.3f um" $name [um [expr {$base_pin_y0 - $pin_y0}]]]
    }
    if {$pin_x0 < $x0 || $pin_y0 < $y0 || $pin_x1 > $x1 || $pin_y1 > $y1} {
        lappend inside_faults $name
    }
}
verdict north_pin_x [expr {![llength $x_faults]}] \
    [expr {[llength $x_faults] ? [some $x_faults] : "every north pin at its base x"}]
verdict north_pin_shape [expr {![llength $shape_faults]}] \
    [expr {[llength $shape_faults] ? [some $shape_faults] : "same layers and shape sizes"}]
verdict north_pin_shift [expr {$strip > 0 && ![llength $shift_faults]}] \
    [expr {[llength $shift_faults] ? [some $shift_faults] : [format "every north pin down by the die's change in height, %.3f um" [um $strip]]}]
verdict north_pin_inside [expr {![llength $inside_faults]}] \
    [expr {[llength $inside_faults] ? "outside the die: [some $inside_faults]" : "every north pin inside the reduced die"}]

# West, east and south pins: the same shapes as in the base
set side_faults {}
set edges {west 0 east 0 south 0 other 0}
dict for {name pin} [dict get $base pins] {
    if {$name in $base_north} continue
    lassign [dict get $pin box] pin_x0 pin_y0 pin_x1 pin_y1
    if {$pin_x0 < $base_x0 + $near} {
        dict incr edges west
    } elseif {$pin_x1 > $base_x1 - $near} {
        dict incr edges east
    } elseif {$pin_y0 < $base_y0 + $near} {
        dict incr edges south
    } else {
        dict incr edges other
    }
    if {![dict exists $revision pins $name]} {
        lappend side_faults "$name missing"
    } elseif {[dict get $revision pins $name shapes] ne [dict get $pin shapes]} {
        lassign [dict get $revision pins $name box] now_x0 now_y0
        lappend side_faults [format "%s at (%.3f, %.3f), base (%.3f, %.3f)" $name [um $now_x0] [um $now_y0] [um $pin_x0] [um $pin_y0]]
    }
}
dict for {name pin} [dict get $revision pins] {
    if {![dict exists $base pins $name]} {
        lappend side_faults "$name added"
    }
}
verdict side_pins [expr {![llength $side_faults]}] \
    [expr {[llength $side_faults] ? [some $side_faults] : [format "west %d, east %d, south %d, elsewhere %d pins unchanged" \
        [dict get $edges west] [dict get $edges east] [dict get $edges south] [dict get $edges other]]}]

# Utilization and SLVT on the revision, by the utilization check: cells and taps over the core
# of the revision's own outline outside the SRAMs, against the target of the layout settings.
# The sign-off command holds pin order and the moved share (its frozen table and goals).
set ::env(LAYOUT) $::env(REVISION)
set ::env(CONFIG) $config_file
set ::env(SLVT_LIMIT) 32
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set script [file join [file dirname [file normalize [info script]]] check_util.tcl]
catch {exec $openroad -exit -no_init -no_splash $script 2>@1} output
set lines [split $output "\n"]
set utilization_line [lsearch -inline -regexp $lines {^utilization_pct }]
set outline_line [lsearch -inline -regexp $lines {^utilization_outline_pct }]
set slvt_line [lsearch -inline -regexp $lines {^slvt_pct }]
if {![regexp {^utilization_pct (\S+) in the reduced outline, target at least (\S+) (ok|FAIL) \((.*)\)$} $utilization_line -> figure low state detail]
    || ![regexp {^utilization_outline_pct (\S+) } $outline_line -> own_figure]} {
    verdict utilization 0 "no figure from the utilization check: [some [lrange $lines end-4 end]]"
} elseif {abs($figure - $own_figure) > 0.05} {
    verdict utilization 0 "the revision's outline is not the reduced one: $own_figure% in its own outline, $figure% in the reduced"
} else {
    verdict utilization [expr {$state eq "ok"}] "$figure% of the reduced core outside the SRAMs, cells and taps, target at least $low% ($detail)"
}
if {![regexp {^slvt_pct (\S+) limit (\S+) (ok|FAIL) \((.*)\)$} $slvt_line -> figure limit state detail]} {
    verdict slvt 0 "no figure from the utilization check"
} else {
    verdict slvt [expr {$state eq "ok"}] "$figure% of the revision's cells, limit $limit% ($detail)"
}

puts "revision check: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
