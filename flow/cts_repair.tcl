# SRAM clock gates onto the register tree
# Each SRAM's clock gate is fed from the clk_core tree net near it whose arrival, plus the gate's own
# delay and the wire to the SRAM pin, comes closest to the registers' mean clock arrival, so the
# SRAM pins are balanced with the registers. Feeding each gate from the net above its nearest leaf
# buffer, as the first 2.0 layout did, left four channel banks 155 ps early and the other SRAMs 40
# to 60 ps late at SS: that net can be of any level, and the gate is slower than a leaf buffer.
# Nets behind a clock gate and the clk_cfg tree are passed over.
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc ungated_net {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[input_of $driver] getNet]
    }
    return 0
}

# Tree nets of clk_core with their drivers' places
set ::csi_tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root} continue
    set driver [driver_of $net]
    if {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] && [ungated_net $net $root]} {
        lappend ::csi_tree_nets [concat [$driver getLocation] [list $net $driver]]
    }
}
if {![llength $::csi_tree_nets]} {
    error "no net of the clk_core tree"
}

proc rise_arrival {pin_name} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin_name] vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock arrives at $pin_name"
    }
    return [$path arrival]
}

proc output_name {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    error "[$inst getName] has no output"
}

proc tree_nets_near {gate radius} {
    lassign [$gate getLocation] gate_x gate_y
    set near {}
    foreach item $::csi_tree_nets {
        lassign $item x y net driver
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance <= $radius} {
            lappend near [list $distance $net $driver]
        }
    }
    return [lsort -integer -index 0 $near]
}

proc sram_pin_of {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    error "[$gate getName] drives no SRAM"
}

proc timing_with_tree {} {
    set ::clock_tree_built 1
    source $::env(CSI_FLOW_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::find_timing
}

# First each gate on its nearest tree net, to measure the gate and the wire to the SRAM
set radius [ord::microns_to_dbu 60.0]
foreach pin $::csi_sram_gate_pins {
    set near [tree_nets_near [$pin getInst] $radius]
    if {![llength $near]} {
        error "no net of the clk_core tree within 60 um of [[$pin getInst] getName]"
    }
    $pin connect [lindex $near 0 1]
}
timing_with_tree

# Mean arrival at the register clock pins of clk_core
set arrivals {}
foreach clock_pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    # SRAM clock pins are named clk, the flops' CLK
    if {[string match */clk [get_full_name $clock_pin]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
    if {$path ne "NULL"} {
        lappend arrivals [$path arrival]
    }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts: registers' mean clk_core arrival %.1f ps over %d pins" [expr {$target * 1e12}] [llength $arrivals]]

# Then each gate on the nearby net that brings its SRAM pin nearest that arrival. The delay behind
# the net is measured again on the chosen net and the choice made once more, because a farther net
# brings a longer wire to the gate.
proc choose_tree_nets {target radius} {
    foreach pin $::csi_sram_gate_pins {
        set gate [$pin getInst]
        set sram_pin [sram_pin_of $gate]
        set behind [expr {[rise_arrival $sram_pin] - [rise_arrival [output_name [driver_of [$pin getNet]]]]}]
        # Nets within the radius first, and farther ones only while none comes within 10 ps
        set best ""
        foreach reach [list $radius [expr {2 * $radius}] [expr {3 * $radius}]] {
            foreach candidate [tree_nets_near $gate $reach] {
                lassign $candidate distance net driver
                set error [expr {abs([rise_arrival [output_name $driver]] + $behind - $target)}]
                if {$best eq "" || $error < [lindex $best 0] - 1e-12} {
                    set best [list $error $net $distance]
                }
            }
            if {$best ne "" && [lindex $best 0] < 10e-12} break
        }
        if {$best eq ""} {
            error "no net of the clk_core tree near [$gate getName]"
        }
        lassign $best error net distance
        $pin disconnect
        $pin connect $net
        puts [format "cts: %s fed from %s, %.1f um away, gate and wire %.1f ps" [$gate getName] [$net getName] \
            [ord::dbu_to_microns $distance] [expr {$behind * 1e12}]]
    }
}
set radius [ord::microns_to_dbu 30.0]
choose_tree_nets $target $radius
timing_with_tree
choose_tree_nets $target $radius
timing_with_tree
foreach pin $::csi_sram_gate_pins {
    set sram_pin [sram_pin_of [$pin getInst]]
    puts [format "cts: %s at %.1f ps, %+.1f ps from the registers' mean" $sram_pin \
        [expr {[rise_arrival $sram_pin] * 1e12}] [expr {([rise_arrival $sram_pin] - $target) * 1e12}]]
}
global_connect

# Port budgets after the tree
# The constraints are read again with the tree built, so that the port delays count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(CSI_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/cts_timing.txt
report_tns >> $reports/cts_timing.txt
report_worst_slack -min >> $reports/cts_timing.txt
report_tns -min >> $reports/cts_timing.txt
report_clock_skew >> $reports/cts_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 1 >> $reports/cts_timing.txt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $reports/cts_timing.txt

write_def $::env(RESULTS_DIR)/4_cts.def
