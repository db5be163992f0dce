# Clock insertion delay and skew at the register clock pins of csi_top, per clock and corner.
# LAYOUT=cts.def|routed.odb [SPEF_SLOW=... SPEF_FAST=...] [CORNER=slow|fast] openroad -exit -no_init scripts/check_clock_tree.tcl
set script [info script]
if {![info exists ::env(LAYOUT)] || ![file exists $::env(LAYOUT)]} {
    puts "check_clock_tree FAIL no layout: set LAYOUT to a DEF or database"
    exit 1
}
set layout $::env(LAYOUT)
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : {clk_core clk_cfg}}]

# Each corner runs in a session of its own, as sign-off times them: with both libraries loaded in
# one session, the latencies of one corner can take cells of the other.
if {![info exists ::env(CORNER)]} {
    set failed 0
    foreach corner {slow fast} {
        set ::env(CORNER) $corner
        if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash $script 2>@1} output]} {
            set failed 1
        }
        foreach line [split $output "\n"] {
            if {[regexp {^(clock_|check_clock_tree|Error|\[ERROR)} $line]} {
                puts $line
            }
        }
    }
    unset ::env(CORNER)
    puts "check_clock_tree [expr {$failed ? "FAIL" : "PASS"}]"
    exit $failed
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    puts "check_clock_tree FAIL corner $corner is neither slow nor fast"
    exit 1
}

# Libraries of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_2*.lib*]] {
        read_liberty $file
    }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# Layout and parasitics
if {[string match *.odb $layout]} {
    read_db $layout
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
        read_lef $platform/lef/$sram.lef
    }
    read_def $layout
}
set ::env(PLATFORM_DIR) $platform
source flow/layer_rc.tcl
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/csi_func.sdc"}]
# The latencies are the tree's own, so the sign-off derates of the constraints are taken off
unset_timing_derate
set_propagated_clock [all_clocks]
set spef_name SPEF_[string toupper $corner]
if {[info exists ::env($spef_name)]} {
    read_spef $::env($spef_name)
} elseif {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# A built tree leaves no register clock pin on the clock port's own net
set block [ord::get_db_block]
set failures 0
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        puts "clock_tree $clock $corner FAIL the constraints define no such clock"
        incr failures
        continue
    }
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set net [[$block findBTerm $port] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            incr direct
        }
    }
    if {$direct > 1} {
        puts "clock_tree $clock $corner FAIL none built: the port drives $direct clock pins itself"
        incr failures
        continue
    }

    # Rising-edge latency at every register clock pin. The timer searches arrivals only when a
    # report asks, so we start the search before reading them off the pins.
    sta::find_timing
    set latencies {}
    set unclocked {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend latencies [expr {[$path arrival] * 1e12}]
    }
    if {![llength $latencies] || [llength $unclocked]} {
        puts "clock_tree $clock $corner FAIL [llength $latencies] pins with a latency, [llength $unclocked] without: [lrange $unclocked 0 4]"
        incr failures
        continue
    }
    set sorted [lsort -real $latencies]
    set minimum [lindex $sorted 0]
    set maximum [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "clock_latency_ps %s %s min %.1f max %.1f mean %.1f pins %d" $clock $corner $minimum $maximum $mean [llength $latencies]]

    set skew [expr {$maximum - $minimum}]
    if {[info exists ::env(SKEW_LIMIT_PS)]} {
        set passed [expr {$skew <= $::env(SKEW_LIMIT_PS)}]
        incr failures [expr {!$passed}]
        puts [format "clock_skew_ps %s %s %.1f limit %s %s" $clock $corner $skew $::env(SKEW_LIMIT_PS) [expr {$passed ? "ok" : "FAIL"}]]
    } else {
        puts [format "clock_skew_ps %s %s %.1f" $clock $corner $skew]
    }
}
# Gated SRAM clocks: each SRAM clock pin behind a clock gate of its own, with its latency and the
# gate's distance to the pin
if {"clk_core" in $clocks} {
    sta::find_timing
    set srams 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr srams
        set name [$inst getName]
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        set gate ""
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
                    set gate [$load getInst]
                }
            }
        }
        if {$gate eq "" || [llength [$net getITerms]] != 2} {
            puts "clock_sram $name $corner FAIL its clock pin is not driven by a clock gate of its own"
            incr failures
            continue
        }
        set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name/clk] vertices] 0] rise max]
        if {$path eq "NULL"} {
            puts "clock_sram $name $corner FAIL no clock arrives at its clock pin"
            incr failures
            continue
        }
        set box [$iterm getBBox]
        set gate_box [$gate getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax] - [$gate_box xMin] - [$gate_box xMax]) / 2) \
            + abs(([$box yMin] + [$box yMax] - [$gate_box yMin] - [$gate_box yMax]) / 2)}]
        puts [format "clock_sram %s %s latency %.1f ps gate %s %.1f um" $name $corner \
            [expr {[$path arrival] * 1e12}] [[$gate getMaster] getName] [ord::dbu_to_microns $distance]]
    }
    if {$srams != 15} {
        puts "clock_sram $corner FAIL $srams SRAMs found, 15 planned"
        incr failures
    }
}

if {$failures} {
    puts "check_clock_tree $corner FAIL ($failures)"
    exit 1
}
puts "check_clock_tree $corner ok"
