# Pin plan of csi_top: each interface on its own edge, in a fixed order.
set die_width [expr {$::env(CSI_DIE_WIDTH)}]
set die_height [expr {$::env(CSI_DIE_HEIGHT)}]
set margin [expr {$::env(CSI_CORE_MARGIN)}]
set end_column [expr {$::env(CSI_END_COLUMN)}]
set core_top [expr {$::env(CSI_CORE_TOP)}]

# Pins on the west and east edges lie on M4 tracks, those on the north and south edges on M5 tracks
proc snap {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spreads the ports evenly from one end of a stretch of edge to the other. A pin's location is its
# centre, so each pin stands half its length inside the die, with its outer end on the edge.
proc place_row {ports edge from to die_width die_height} {
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set length 0.192
    set inside [expr {$length / 2.0}]
    set index 0
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        switch $edge {
            west  { place_pin -pin_name $port -layer M4 -pin_size [list $length 0.024] -location [list $inside [snap $along 0.012 0.048]] }
            east  { place_pin -pin_name $port -layer M4 -pin_size [list $length 0.024] -location [list [expr {$die_width - $inside}] [snap $along 0.012 0.048]] }
            north { place_pin -pin_name $port -layer M5 -pin_size [list 0.024 $length] -location [list [snap $along 0.012 0.048] [expr {$die_height - $inside}]] }
            south { place_pin -pin_name $port -layer M5 -pin_size [list 0.024 $length] -location [list [snap $along 0.012 0.048] $inside] }
        }
        incr index
    }
}

# West: channel estimates, from north to south, below the core top, so that they stay put in the
# reduced outline
set estimate_ports [concat est_valid est_ready est_last [bus est_data 128]]
place_row $estimate_ports west [expr {$core_top - 1.0}] 2.0 $die_width $die_height

# East: reports, from north to south, below the core top as well
set report_ports [concat rpt_valid rpt_ready rpt_first rpt_last [bus rpt_data 64]]
place_row $report_ports east [expr {$core_top - 1.0}] 2.0 $die_width $die_height

# North, over the west column: the register port, from west to east
set register_ports [concat cfg_req cfg_we [bus cfg_addr 8] [bus cfg_wdata 32] cfg_ack [bus cfg_rdata 32]]
place_row $register_ports north [expr {$margin + 0.5}] [expr {$margin + $end_column - 0.5}] $die_width $die_height

# North, over the east column: scan control, then each chain's input beside its output
set scan_ports {scan_en scan_mode}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $scan_ports north [expr {$die_width - $margin - $end_column + 0.5}] [expr {$die_width - $margin - 0.5}] $die_width $die_height

# South, at the middle: clocks between the resets
set middle [expr {$die_width / 2.0}]
place_row {rst_core_n clk_core clk_cfg rst_cfg_n} south [expr {$middle - 3.0}] [expr {$middle + 3.0}] $die_width $die_height
