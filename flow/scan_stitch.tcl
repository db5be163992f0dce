# Scan chains, stitched by location after a first global placement.
# clk_core flops form CSI_SCAN_CHAINS_CORE chains, clk_cfg flops CSI_SCAN_CHAINS_CFG; chains never
# cross a clock domain. Chains run in upright slices of the die, in bands from north to south, turning
# at the end of each band. A synchronizer's first stage never ends a chain, where a capture could take
# a value that is still settling into the scan output.
set block [ord::get_db_block]
set db [ord::get_db]

# First global placement, the flow's own being skipped because every pin is placed
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    global_placement -density [place_density_with_lb_addon]
}

source flow/netlist_query.tcl

# Scan flops by clock domain
set domains {}
set first_stage {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ne "clk_core" && $port ne "clk_cfg"} {
        error "scan flop [$inst getName] is clocked by no clock port ('$port')"
    }
    dict lappend domains $port $inst
}
dict for {port flops} $domains {
    foreach inst $flops {
        if {[synchronizer_first_stage $inst]} {
            dict set first_stage [$inst getName] 1
        }
    }
}

# Orders a slice of flops in bands from north to south, alternating direction
proc snake {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {-int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
}

set band [ord::microns_to_dbu 5.0]
set chains {}
foreach {port count first_chain} [list clk_core $::env(CSI_SCAN_CHAINS_CORE) 0 clk_cfg $::env(CSI_SCAN_CHAINS_CFG) $::env(CSI_SCAN_CHAINS_CORE)] {
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $domains $port]]
    set total [llength $flops]
    for {set slice 0} {$slice < $count} {incr slice} {
        set from [expr {$slice * $total / $count}]
        set to [expr {($slice + 1) * $total / $count - 1}]
        set chain [snake [lrange $flops $from $to] $band]

        # Move the last flop that is no synchronizer stage to the tail
        for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $first_stage [[lindex $chain $last] getName]]} break
        }
        if {$last < 0} {
            error "scan chain [expr {$first_chain + $slice}] holds synchronizer stages only"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        lappend chains [list [expr {$first_chain + $slice}] $port $chain]
    }
}

# Stitch: scan_in to the head, QN to the next SI, the tail through a buffer to scan_out in place of its tie cell
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach item $chains {
    lassign $item index port chain
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_in\[$index\] or scan_out\[$index\] is missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set position 0
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
            [$inst findITerm QN] connect $net
        }
        incr position
    }

    set out_net [$scan_out getNet]
    set tie [driver_of $out_net]
    if {$tie ne "NULL"} {
        if {![string match TIE* [[[$tie getInst] getMaster] getName]]} {
            error "scan_out\[$index\] is driven by [[$tie getInst] getName], not by a tie cell"
        }
        odb::dbInst_destroy [$tie getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $index $port [llength $chain]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
    puts "scan: chain $index on $port, [llength $chain] flops"
}
close $report

source flow/scan_enable_tree.tcl
global_connect
