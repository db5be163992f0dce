# Leaf buffers of the port registers
# Sign-off holds each register on a port path within 5% of the period (41.7 ps at 833 ps) of the
# registers' mean clock arrival, and the first 833 ps layout had a scan_out register 46 ps late.
# On the global routes, each leaf buffer that clocks a port register and sits more than 20 ps from
# the mean is fed from the nearby tree net that brings its registers nearest the mean. Only leaves
# that drive registers alone are moved, and nets behind a clock gate are passed over.
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]

proc leaf_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc buffer_cell {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc on_ungated_tree {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver [leaf_driver $net]
        if {$driver eq "NULL" || ![buffer_cell $driver]} {
            return 0
        }
        set net [[leaf_input $driver] getNet]
    }
    return 0
}

proc pin_arrival {pin_name} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin_name] vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock arrives at $pin_name"
    }
    return [$path arrival]
}

proc leaf_output {inst} {
    return "[$inst getName]/[[[$inst findITerm Y] getMTerm] getName]"
}

proc leaf_sinks_arrival {leaf} {
    set times {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend times [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc drives_registers_only {leaf} {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK" || [regexp {^(ICG|BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Mean clk_core arrival at the register clock pins, SRAM pins aside
set arrivals {}
foreach clock_pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {[string match */clk [get_full_name $clock_pin]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
    if {$path ne "NULL"} {
        lappend arrivals [$path arrival]
    }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Tree nets of clk_core with their drivers
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root} continue
    set driver [leaf_driver $net]
    if {$driver ne "NULL" && [buffer_cell $driver] && [on_ungated_tree $net $root]} {
        lappend tree_nets [list $net $driver]
    }
}

# Registers on port paths, clocks, resets and test controls aside
set skipped {clk_core clk_cfg rst_core_n rst_cfg_n scan_en scan_mode}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $skipped} {
        lappend inputs $port
    }
}
set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set leaves {}
foreach cell $port_cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} continue
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    set leaf [leaf_driver [$clock_iterm getNet]]
    if {$leaf eq "NULL" || ![buffer_cell $leaf] || ![drives_registers_only $leaf]} continue
    if {![on_ungated_tree [[leaf_input $leaf] getNet] $root]} continue
    dict set leaves [$leaf getName] $leaf
}

set radius [ord::microns_to_dbu 60.0]
set moved 0
dict for {name leaf} $leaves {
    set sinks [leaf_sinks_arrival $leaf]
    if {abs($sinks - $target) <= 20e-12} continue
    set input [leaf_input $leaf]
    set behind [expr {$sinks - [pin_arrival [leaf_output [leaf_driver [$input getNet]]]]}]
    set own [[$leaf findITerm Y] getNet]
    lassign [$leaf getLocation] leaf_x leaf_y
    set best [list [expr {abs($sinks - $target)}] [$input getNet]]
    foreach item $tree_nets {
        lassign $item net driver
        if {$net eq $own} continue
        lassign [$driver getLocation] x y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) > $radius} continue
        set error [expr {abs([pin_arrival [leaf_output $driver]] + $behind - $target)}]
        if {$error < [lindex $best 0] - 5e-12} {
            set best [list $error $net]
        }
    }
    lassign $best error net
    if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
        incr moved
        puts [format "grt: port leaf %s %+.1f ps from the mean, fed from %s, aimed %.1f ps off" \
            $name [expr {($sinks - $target) * 1e12}] [$net getName] [expr {$error * 1e12}]]
    }
}
puts [format "grt: %d port registers on %d leaves, %d leaves fed again; registers' mean %.1f ps" \
    [llength $port_cells] [dict size $leaves] $moved [expr {$target * 1e12}]]
