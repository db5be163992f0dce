# Timer and layout sessions of scripts/check_views.py; CHECK_PART selects one, and each prints
# lines for the driver to judge.
set part $::env(CHECK_PART)

proc micron {value} {
    format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_key {box} {
    list [[$box getTechLayer] getName] [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]
}

if {$part eq "lef"} {
    # The abstract read back beside the layout it was written from
    read_db $::env(CHECK_DB)
    read_lef $::env(CHECK_LEF)
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster csi_top]
    set straps {}
    set signal_layers {}
    set masters {}
    set obstructed {}
    set whole {}
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
        puts "lef FAIL no block csi_top in the abstract"
        exit 1
    }

    # Size
    set die [$block getDieArea]
    puts "size [micron [$master getWidth]] [micron [$master getHeight]] [micron [$die dx]] [micron [$die dy]] [micron [$die xMin]] [micron [$die yMin]]"

    # Pins against the layout's ports
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            puts "pin $name missing"
            continue
        }
        set expected {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend expected [box_key $box]
            }
        }
        set found {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend found [box_key $box]
            }
        }
        set same [expr {[lsort $expected] eq [lsort $found]}]
        puts "pin $name [$bterm getIoType] [$mterm getIoType] [$bterm getSigType] [$mterm getSigType] [llength $expected] [llength $found] $same"
    }
    foreach mterm [$master getMTerms] {
        if {[$block findBTerm [$mterm getName]] eq "NULL"} {
            puts "extra_pin [$mterm getName]"
        }
    }

    # Supply straps on each layer, which the supply pins must be
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict lappend straps [[$box getTechLayer] getName] [concat [$net getName] [box_key $box]]
                }
            }
        }
    }
    dict for {layer shapes} $straps {
        puts "straps $layer [llength $shapes]"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set key [box_key $box]
                set strap [concat [[$bterm getNet] getName] $key]
                puts "supply_pin [lindex $key 0] [expr {$strap in [dict get $straps [lindex $key 0]]}]"
            }
        }
    }

    # Layers with signal shapes: routed signal wires, signal pins, and the cells' own shapes
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                dict set signal_layers [[$shape getTechLayer] getName] wires
            }
        }
    }
    foreach inst [$block getInsts] {
        dict set masters [$inst getMaster] 1
    }
    foreach cell [dict keys $masters] {
        foreach box [$cell getObstructions] {
            dict set signal_layers [[$box getTechLayer] getName] cells
        }
        foreach mterm [$cell getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict set signal_layers [[$box getTechLayer] getName] cells
                }
            }
        }
    }

    # Obstruction on each routing layer: its share of the outline, and whether one shape covers it
    set outline [expr {double([$die dx]) * [$die dy]}]
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict incr obstructed $layer [expr {[$box dx] * [$box dy]}]
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
            dict set whole $layer 1
        }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set name [$layer getName]
        set share [expr {[dict exists $obstructed $name] ? [dict get $obstructed $name] / $outline : 0.0}]
        set use [expr {[dict exists $signal_layers $name] ? [dict get $signal_layers $name] : "none"}]
        puts "obstruction $name [format %.4f $share] [dict exists $whole $name] $use [expr {[dict exists $straps $name] ? [llength [dict get $straps $name]] : 0}]"
    }
    puts "end"
    exit 0
}

if {$part eq "sdc"} {
    # The shipped constraints with the netlist and parasitics, one corner as the sign-off times it
    foreach library $::env(CHECK_LIBERTY) {
        read_liberty $library
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design csi_top
    read_spef $::env(CHECK_SPEF)
    read_sdc $::env(CHECK_SDC)
    puts "worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts "worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    report_checks -path_delay max -format end -group_path_count 1
    report_checks -path_delay min -format end -group_path_count 1
    report_clock_min_period

    # Worst slack of each data port over all its paths, for the Liberty part
    if {[info exists ::env(CHECK_PORT_SLACKS)]} {
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        foreach side {max min} {
            foreach port [concat [all_inputs] [all_outputs]] {
                set name [get_full_name $port]
                if {$name in $clock_ports} {
                    continue
                }
                set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
                set worst none
                foreach end [sta::find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                    set slack [get_property $end slack]
                    if {$worst eq "none" || $slack < $worst} {
                        set worst $slack
                    }
                }
                puts "port_slack $side $name $worst"
            }
        }
    }

    # Early and late clock arrival at the sign-off's reference pins and at the shipped ones
    foreach pin $::env(CHECK_REFERENCE_PINS) {
        with_output_to_variable text [list report_arrival [get_pins $pin]]
        puts "arrival $pin [string map {\n { }} $text]"
    }
    puts "end"
    exit 0
}

if {$part eq "liberty"} {
    # The Liberty view as one cell under a wrapper, with the sign-off's drivers, loads and budgets
    foreach library $::env(CHECK_LIBERTY) {
        read_liberty $library
    }
    read_verilog $::env(CHECK_WRAPPER)
    link_design csi_wrapper
    source $::env(CHECK_BUDGETS)
    foreach side {max min} {
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            puts "slack $side [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [get_property $end slack]"
        }
    }
    puts "end"
    exit 0
}

puts "unknown CHECK_PART $part"
exit 1
