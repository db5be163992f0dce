# Spare cell fabric of a placed or final csi_top, beside the floorplan check.
# DEF_FILE=layout.def [CONFIG=flow/config.mk] openroad -exit -no_init scripts/check_spares.tcl
# Prints one line per item and ends with 'spare check: PASS' or 'spare check: FAIL'.
if {![info exists ::env(DEF_FILE)] || ![file exists $::env(DEF_FILE)]} {
    puts "spare check: FAIL no layout: set DEF_FILE to a DEF"
    exit 1
}
set config_file [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]
source flow/netlist_query.tcl
source [file join [file dirname [info script]] logic_regions.tcl]
source [file join [file dirname [info script]] spare_groups.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

# Bounds: the distance from the specification's floorplan section, and the fabric's share of the
# cell area around its planned 1.2 to 1.5%
set distance_limit 15.0
set share_low 1.0
set share_high 1.6

if {[catch {layout_settings_read $config_file} settings]} {
    puts "spare check: FAIL $settings"
    exit 1
}
foreach name {CSI_REDUCED_HEIGHT CSI_CORE_MARGIN} {
    if {[catch {layout_setting $settings $name} value]} {
        puts "spare check: FAIL $value in $config_file"
        exit 1
    }
    set setting($name) $value
}
set core_top [expr {$setting(CSI_REDUCED_HEIGHT) - $setting(CSI_CORE_MARGIN)}]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set failures 0
proc verdict {item passed detail} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}
proc some {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "... [expr {[llength $items] - 5}] more"
    }
    join $shown "; "
}

set core [$block getCoreArea]
set regions [logic_regions $block [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] $core_top]

proc region_of {regions x y} {
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return outside
}

proc centre_um {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups and their cells
set wanted {}
foreach {kind master} $::spare_group_cells {
    dict lappend wanted $kind $master
}
set groups {}
set cell_area 0.0
set spare_area 0.0
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    set box [$inst getBBox]
    set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_(\d+)_([a-z]+)_\d+$} [$inst getName] -> group kind]} {
        dict lappend groups $group [list $kind $inst]
        set spare_area [expr {$spare_area + $area}]
    } elseif {![string match TIE* $master_name]} {
        lappend logic_cells $inst
    }
}

# Every group whole, each cell of its planned kind and master, in one logic region
set incomplete {}
set by_type {}
set by_region {}
set group_centres {}
dict for {group members} $groups {
    set found {}
    set xs {}
    set ys {}
    foreach member $members {
        lassign $member kind inst
        dict lappend found $kind [[$inst getMaster] getName]
        lassign [centre_um $inst] x y
        lappend xs $x
        lappend ys $y
        dict incr by_type [[$inst getMaster] getName]
    }
    set sorted_found [lsort [lmap {kind masters} $found {list $kind [lsort $masters]}]]
    set sorted_wanted [lsort [lmap {kind masters} $wanted {list $kind [lsort $masters]}]]
    if {$sorted_found ne $sorted_wanted} {
        lappend incomplete "spare_$group"
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lappend group_centres [list $centre_x $centre_y]
    dict incr by_region [region_of $regions $centre_x $centre_y]
}
verdict spare_groups [expr {[dict size $groups] > 0 && ![llength $incomplete] && ![dict exists $by_region outside]}] \
    [expr {[llength $incomplete] ? "incomplete: [some $incomplete]" : "[dict size $groups] groups by region: $by_region"}]
puts "     spare cells by type: [join [lmap {master count} $by_type {expr {"$master $count"}}] ", "]"

set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
verdict spare_area [expr {$share >= $share_low && $share <= $share_high}] \
    [format "%.1f um2 of %.1f um2 of cells, %.2f%% (bounds %.1f to %.1f%%)" $spare_area $cell_area $share $share_low $share_high]

# Largest distance from a logic cell to the nearest group, on a 5 um bin index of the groups
set bin 5.0
set index {}
foreach centre $group_centres {
    lassign $centre x y
    dict lappend index [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]] $centre
}
set worst 0.0
set worst_cell ""
foreach inst $logic_cells {
    lassign [centre_um $inst] x y
    set bin_x [expr {int(floor($x / $bin))}]
    set bin_y [expr {int(floor($y / $bin))}]
    set nearest 1e9
    for {set reach 0} {$reach < 40 && $nearest > ($reach - 1) * $bin} {incr reach} {
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            for {set dy -$reach} {$dy <= $reach} {incr dy} {
                if {max(abs($dx), abs($dy)) != $reach} continue
                set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
                if {![dict exists $index $key]} continue
                foreach centre [dict get $index $key] {
                    lassign $centre group_x group_y
                    set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
                }
            }
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
verdict spare_distance [expr {[llength $logic_cells] > 0 && $worst <= $distance_limit}] \
    [format "largest distance from a logic cell to a group %.1f um (%s), limit %.1f um" $worst $worst_cell $distance_limit]

# Tied inputs, open outputs, and each flop's clock
set untied {}
set loaded {}
set clock_faults {}
set chained {}
set clock_port_net [[$block findBTerm clk_core] getNet]
dict for {group members} $groups {
    foreach member $members {
        lassign $member kind inst
        if {$kind in {tiehi tielo}} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                set driver [driver_of $net]
                if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                    lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend loaded "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        if {$kind eq "flop"} {
            # Ungated: clk_core through buffers and inverters of the tree only
            set net [[$inst findITerm CLK] getNet]
            set ungated 0
            for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
                if {$net eq $clock_port_net} {
                    set ungated 1
                    break
                }
                set driver [driver_of $net]
                if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
                    break
                }
                set net [[first_input [$driver getInst]] getNet]
            }
            if {!$ungated} {
                lappend clock_faults [$inst getName]
            }
            if {![spare_flop $inst]} {
                lappend chained [$inst getName]
            }
        }
    }
}
verdict spare_inputs_tied [expr {![llength $untied]}] [expr {[llength $untied] ? "not tied: [some $untied]" : "every gate and flop input on its group's tie cells"}]
verdict spare_outputs_open [expr {![llength $loaded]}] [expr {[llength $loaded] ? "loaded: [some $loaded]" : "no spare output has a load"}]
verdict spare_flop_clocks [expr {![llength $clock_faults]}] \
    [expr {[llength $clock_faults] ? "not on ungated clk_core: [some $clock_faults]" : "every spare flop on clk_core through the tree's buffers, no clock gate"}]
verdict spare_flops_unchained [expr {![llength $chained]}] \
    [expr {[llength $chained] ? "in a chain or loaded: [some $chained]" : "no spare flop in a chain"}]
puts "     dont_touch of the gates is set by the flow and is not stored in DEF, so it is not checked here"

puts "spare check: [expr {$failures ? "FAIL ($failures items)" : "PASS"}]"
