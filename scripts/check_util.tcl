# Utilization, threshold-voltage mix and region density of csi_top: LAYOUT=final.def openroad -exit -no_init scripts/check_util.tcl
if {![info exists ::env(LAYOUT)] || ![file exists $::env(LAYOUT)]} {
    puts "check_util FAIL no layout: set LAYOUT to a DEF or database"
    exit 1
}
set layout $::env(LAYOUT)
source [file join [file dirname [info script]] logic_regions.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]
set config_file [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]

# Layout settings, with the files that they include
if {[catch {layout_settings_read $config_file} settings]} {
    puts "check_util FAIL $settings"
    exit 1
}
foreach name {CSI_CORE_MARGIN CSI_DIE_HEIGHT CSI_REDUCED_HEIGHT CSI_UTILIZATION_TARGET} {
    if {[catch {layout_setting $settings $name} value]} {
        puts "check_util FAIL $value in $config_file"
        exit 1
    }
    set setting($name) $value
}

# Layout
if {[string match *.odb $layout]} {
    read_db $layout
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
        read_lef $platform/lef/$sram.lef
    }
    read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check_util FAIL $layout holds no design"
    exit 1
}
proc um2 {dbu2} {
    expr {$dbu2 / double([ord::microns_to_dbu 1.0]) ** 2}
}

# The outline's core is the die less the margin of the layout settings, because a DEF carries no
# core. The target is set in the reduced outline, whose core both revisions share.
set die [$block getDieArea]
set margin [ord::microns_to_dbu $setting(CSI_CORE_MARGIN)]
set core_x0 [expr {[$die xMin] + $margin}]
set core_y0 [expr {[$die yMin] + $margin}]
set core_x1 [expr {[$die xMax] - $margin}]
set core_y1 [expr {[$die yMax] - $margin}]
set reduced_y1 [expr {[$die yMin] + [ord::microns_to_dbu $setting(CSI_REDUCED_HEIGHT)] - $margin}]
if {$reduced_y1 > $core_y1} {
    puts "check_util FAIL the die is lower than the reduced outline"
    exit 1
}
set core_area [um2 [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]]
set reduced_area [um2 [expr {double($core_x1 - $core_x0) * ($reduced_y1 - $core_y0)}]]

# Cells by kind and flavour
set macro_area 0.0
set reduced_macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set other_physical 0
set cells 0
set unknown {}
array set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set width [expr {max(0, min([$box xMax], $core_x1) - max([$box xMin], $core_x0))}]
        set height [expr {max(0, min([$box yMax], $core_y1) - max([$box yMin], $core_y0))}]
        set macro_area [expr {$macro_area + [um2 [expr {double($width) * $height}]]}]
        set height [expr {max(0, min([$box yMax], $reduced_y1) - max([$box yMin], $core_y0))}]
        set reduced_macro_area [expr {$reduced_macro_area + [um2 [expr {double($width) * $height}]]}]
        continue
    }
    set area [um2 [expr {double([$master getWidth]) * [$master getHeight]}]]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $name]} {
        incr other_physical
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    incr flavours($flavour)
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $unknown]} {
    puts "check_util FAIL [llength $unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
if {$cells == 0 || $macro_area >= $core_area} {
    puts "check_util FAIL $cells standard cells, [format %.0f $macro_area] um2 of macros in [format %.0f $core_area] um2 of core"
    exit 1
}

# Figures: standard cells and taps, fill and decap aside, over the core outside the macros
set failures 0
set placed_area [expr {$cell_area + $tap_area}]
set free_area [expr {$core_area - $macro_area}]
set reduced_free_area [expr {$reduced_area - $reduced_macro_area}]
set utilization [expr {100.0 * $placed_area / $reduced_free_area}]
set utilization_target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : $setting(CSI_UTILIZATION_TARGET)}]
set passed [expr {$utilization >= $utilization_target}]
incr failures [expr {!$passed}]
# Settings without a strip, such as csi8's, make the outline its own reduced outline
set outline_name [expr {$setting(CSI_REDUCED_HEIGHT) < $setting(CSI_DIE_HEIGHT) ? "reduced outline" : "outline"}]
puts [format "utilization_pct %.1f in the %s, target at least %s %s (%.0f um2 of cells and taps over %.0f um2: core %.0f less macros %.0f)" \
    $utilization $outline_name $utilization_target [expr {$passed ? "ok" : "FAIL"}] $placed_area $reduced_free_area $reduced_area $reduced_macro_area]
puts [format "utilization_outline_pct %.1f in this layout's own outline (%.0f um2 of core less %.0f of macros; %.0f um2 of taps counted in)" \
    [expr {100.0 * $placed_area / $free_area}] $core_area $macro_area $tap_area]

set slvt_share [expr {100.0 * $flavours(SL) / $cells}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32}]
set passed [expr {$slvt_share <= $slvt_limit}]
incr failures [expr {!$passed}]
puts [format "slvt_pct %.1f limit %s %s (%d of %d cells)" $slvt_share $slvt_limit [expr {$passed ? "ok" : "FAIL"}] $flavours(SL) $cells]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d; fill and decap %d left out" $cells $flavours(R) $flavours(L) $flavours(SL) $other_physical]

# Density per logic region, as the floorplan check counts it on the placed design
if {[catch {logic_regions $block [ord::dbu_to_microns $core_x0] [ord::dbu_to_microns $core_y0] [ord::dbu_to_microns $core_x1] [ord::dbu_to_microns $reduced_y1]} regions]} {
    puts "check_util FAIL no logic regions: $regions"
    exit 1
}
foreach region [region_densities $block $regions] {
    lassign $region name density used room
    set passed [expr {$room > 0 && $density <= $region_density_limit}]
    incr failures [expr {!$passed}]
    puts [format "density_%s_pct %.1f limit %.0f %s (%.0f um2 of cells and taps over %.0f um2 of rows)" \
        $name $density $region_density_limit [expr {$passed ? "ok" : "FAIL"}] $used $room]
}

if {$failures} {
    puts "check_util FAIL ($failures of [expr {2 + [llength $regions]}])"
    exit 1
}
puts "check_util PASS"
