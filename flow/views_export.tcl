# LEF abstract and netlists of the final layout for the hand-off views
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)

# Layers that carry signals: routed signal wires, signal pins, and the cells' own shapes
set signal_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict set signal_layers [[$shape getTechLayer] getName] 1
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set signal_layers [[$box getTechLayer] getName] 1
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
    foreach box [$master getObstructions] {
        dict set signal_layers [[$box getTechLayer] getName] 1
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set signal_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
puts "signal layers: [lsort [dict keys $signal_layers]]"

# Abstract
# Every layer in use is blocked over the whole outline, but a layer that holds only the supply straps
# keeps no obstruction: the straps are the supply pins, and a top may route between them.
set abstract $views/work/occupied.lef
write_abstract_lef -bloat_occupied_layers $abstract
set handle [open $abstract]
set text [read $handle]
close $handle
set kept {}
set layer ""
set in_obstruction 0
set freed {}
foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {![dict exists $signal_layers $layer]} {
            dict set freed $layer 1
            continue
        }
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set layer ""
    } elseif {$in_obstruction && $layer ne "" && ![dict exists $signal_layers $layer]} {
        continue
    }
    lappend kept $line
}
puts "obstruction left off: [dict keys $freed]"
set handle [open $views/csi_top.lef w]
puts -nonewline $handle [join $kept \n]
close $handle

# Netlists
# The plain netlist leaves out the cells without signal pins (taps, fill and decap). The physical
# one keeps them, with every supply connection, as layout-versus-schematic at the top needs them.
set physical {}
foreach master [dict keys $masters] {
    set signals 0
    foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "physical-only cells: [lsort $physical]"
write_verilog -remove_cells $physical $views/csi_top.v
write_verilog -include_pwr_gnd $views/csi_top_physical.v
