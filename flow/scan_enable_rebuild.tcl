# scan_en tree again, over the places that global placement gave
# The tree is first built over the scan stitch's own global placement. The timing- and
# routability-driven placement then moves the flops and buffers some of the upper nets, and in
# release 2.0's first layout 84 of the 1024 leaves spread over more than 40 um, up to 220 um,
# where one leaf's far SE pins saw 345 ps at SS (limit 320). We take down every buffer and
# inverter pair between the port and the SE pins and build the tree again over the final places.
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm scan_en] getNet]

set old_buffers {}
set in_tree {}
set sinks {}
set frontier [list [list $port_net 0]]
while {[llength $frontier]} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            if {![dict exists $in_tree [$inst getName]]} {
                dict set in_tree [$inst getName] 1
                lappend old_buffers $inst
                lappend frontier [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
            }
        } elseif {$inverted} {
            error "[$inst getName] takes scan_en inverted"
        } else {
            lappend sinks $iterm
        }
    }
}
if {![llength $old_buffers]} {
    error "no scan_en tree to build again"
}

set old_nets {}
foreach buffer $old_buffers {
    set net [[$buffer findITerm Y] getNet]
    $buffer setDoNotTouch 0
    $net setDoNotTouch 0
    lappend old_nets $net
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $port_net
}
foreach buffer $old_buffers {
    odb::dbInst_destroy $buffer
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}
puts "scan: scan_en tree of [llength $old_buffers] buffers taken down, [llength $sinks] pins back on scan_en"

source flow/scan_enable_tree.tcl

global_connect
