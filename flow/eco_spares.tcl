# Metal-only ECO, connectivity: the cone mapped onto spare cell types is put onto free spare cells
# of the routed database, found by query, and joined to the nets that its ports name. No cell
# moves, appears, disappears or changes its master. The patched DEF then goes to the routing stage,
# with the nets to route in full and the existing nets that gain loads.
# The cell list can be replayed: with CSI_ECO_CELLS set, each mapped cell takes the spare named
# there, as the reduced revision does with the base's list.
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set summary [open $reports/eco_spares.txt w]

proc note {line} {
    puts "eco: $line"
    puts $::summary $line
    flush $::summary
}

proc um {dbu} {
    format %.1f [ord::dbu_to_microns $dbu]
}

read_db $::env(CSI_ECO_START)
set block [ord::get_db_block]
note "start database $::env(CSI_ECO_START)"
source flow/netlist_query.tcl
source $::env(CSI_ECO_BIND)

proc plain {name} {
    string map {\\ {}} $name
}

proc find_one {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "'$pattern' matches [llength $found] cells"
    }
    return [lindex $found 0]
}

proc pin_of {pattern pin} {
    set iterm [[find_one $pattern] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$pattern has no pin $pin"
    }
    return $iterm
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mapped cells of the cone: module, instance, master and pin-to-net pairs, from the netlists of
# the restricted synthesis
set cells {}
set module_ports {}
foreach path $::env(CSI_ECO_MAPPED) {
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach {all module body} [regexp -all -inline {module\s+(\w+)\s*\([^;]*\);(.*?)endmodule} $text] {
        foreach {all master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(((?:[^;])*?)\);} $body] {
            set connections {}
            foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
                dict set connections $pin "$module.[string trim $net]"
            }
            dict set cells "$module.$name" [list $master $connections]
        }
    }
}
note "mapped cells: [dict size $cells]"
if {[dict size $cells] == 0} {
    error "no mapped cell in $::env(CSI_ECO_MAPPED)"
}

# Cone nets: each pin of a mapped cell on a port or an internal net of its module
set cone_nets {}
dict for {name cell} $cells {
    lassign $cell master connections
    dict for {pin net} $connections {
        dict lappend cone_nets $net [list $name $pin]
    }
}
# A port joined to a port of another module is one cone net
set aliases {}
dict for {port binding} $eco_ports {
    if {[lindex $binding 0] eq "port"} {
        dict set aliases $port [lindex $binding 1]
    }
}
proc canonical {net} {
    while {[dict exists $::aliases $net]} {
        set net [dict get $::aliases $net]
    }
    return $net
}

# Database side of each bound port
set bound {}
dict for {port binding} $eco_ports {
    lassign $binding kind pattern pin
    switch $kind {
        source - tree {
            dict set bound $port [list $kind [pin_of $pattern $pin]]
        }
        behind {
            set driver [driver_of [[pin_of $pattern $pin] getNet]]
            if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
                error "$pattern/$pin is not driven by an inverter"
            }
            dict set bound $port [list source [first_input [$driver getInst]]]
        }
        driver {
            set driver [driver_of [[pin_of $pattern $pin] getNet]]
            if {$driver eq "NULL"} {
                error "$pattern/$pin has no driver"
            }
            dict set bound $port [list source $driver]
        }
        load {
            dict set bound $port [list load [pin_of $pattern $pin]]
        }
        port {
        }
        default {
            error "port $port has binding kind $kind"
        }
    }
}

# Free spares by master, and the places of the pins that the cone meets
set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_(inv|buf|nand|nor|aoi|oai|xor)_\d+$} [$inst getName]]} {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            dict lappend free [[$inst getMaster] getName] $inst
        }
    }
}

# Places: fixed for the database pins, then each mapped cell at the mean of its neighbours,
# starting at the mean of its module's fixed pins
set fixed {}
dict for {net members} $cone_nets {
    set net [canonical $net]
    # A buffered net has copies all over, so it pulls nowhere
    if {[dict exists $bound $net] && [lindex [dict get $bound $net] 0] ne "tree"} {
        dict set fixed $net [centre [lindex [dict get $bound $net] 1]]
    }
}
set place {}
foreach module $eco_modules {
    set xs {}
    set ys {}
    dict for {net point} $fixed {
        if {[string match $module.* $net]} {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
    }
    if {[llength $xs] == 0} {
        error "module $module meets no database pin"
    }
    set start [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict for {name cell} $cells {
        if {[string match $module.* $name]} {
            dict set place $name $start
        }
    }
}
for {set round 0} {$round < 20} {incr round} {
    set next {}
    dict for {name cell} $cells {
        set xs {}
        set ys {}
        dict for {pin net} [lindex $cell 1] {
            set net [canonical $net]
            # Database pins weigh four times a cone cell, so that the cone's ends stay by them
            if {[dict exists $fixed $net]} {
                lappend xs {*}[lrepeat 4 [lindex [dict get $fixed $net] 0]]
                lappend ys {*}[lrepeat 4 [lindex [dict get $fixed $net] 1]]
            }
            # A net to another module is that module's business: long ones get repeaters
            foreach member [dict get $cone_nets $net] {
                lassign $member other other_pin
                if {$other ne $name && [lindex [split $other .] 0] eq [lindex [split $name .] 0]} {
                    lappend xs [lindex [dict get $place $other] 0]
                    lappend ys [lindex [dict get $place $other] 1]
                }
            }
        }
        if {[llength $xs] == 0} {
            dict set next $name [dict get $place $name]
            continue
        }
        dict set next $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set place $next
}

# Each mapped cell on the nearest free spare of its master, the cells with most database pins
# first; or on the spare that a replayed list names
set replay {}
if {[info exists ::env(CSI_ECO_CELLS)] && $::env(CSI_ECO_CELLS) ne ""} {
    set handle [open $::env(CSI_ECO_CELLS)]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] >= 2} {
            dict set replay [lindex $line 0] [lindex $line 1]
        }
    }
    close $handle
}
set order {}
dict for {name cell} $cells {
    set count 0
    dict for {pin net} [lindex $cell 1] {
        incr count [dict exists $fixed [canonical $net]]
    }
    lappend order [list $count $name]
}
set assigned {}
foreach item [lsort -integer -decreasing -index 0 [lsort -index 1 $order]] {
    set name [lindex $item 1]
    set master [lindex [dict get $cells $name] 0]
    lassign [dict get $place $name] x y
    if {[dict size $replay]} {
        if {![dict exists $replay $name]} {
            error "the replayed cell list has no $name"
        }
        set choice [$block findInst [dict get $replay $name]]
        if {$choice eq "NULL" || $choice ni [dict get $free $master]} {
            error "replayed spare [dict get $replay $name] for $name is not a free $master"
        }
    } else {
        if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
            error "no free spare $master for $name"
        }
        set best ""
        foreach spare [dict get $free $master] {
            set box [$spare getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        set choice $best
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $choice]
    dict set assigned $name $choice
}

# Long cone nets get spare buffers along the way: the first beside the driver, which is a small
# gate, then one every CSI_ECO_SEGMENT um at most
set segment [ord::microns_to_dbu $::env(CSI_ECO_SEGMENT)]
set repeaters {}
dict for {net members} $cone_nets {
    set net [canonical $net]
    if {[dict exists $repeaters $net]} continue
    set points {}
    set driver ""
    foreach member [dict get $cone_nets $net] {
        lassign $member name pin
        set inst [dict get $assigned $name]
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend points [centre $iterm]
        }
    }
    # The other module's members of a joined net
    dict for {other_net other_members} $cone_nets {
        if {$other_net ne $net && [canonical $other_net] eq $net} {
            foreach member $other_members {
                lassign $member name pin
                set iterm [[dict get $assigned $name] findITerm $pin]
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } else {
                    lappend points [centre $iterm]
                }
            }
        }
    }
    if {$driver eq "" || [llength $points] != 1} continue
    lassign [centre $driver] x0 y0
    lassign [lindex $points 0] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= $segment} continue
    set count [expr {int(ceil(double($length) / $segment))}]
    set chain {}
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
        set best ""
        set key repeat:$net:$index
        if {[dict size $replay]} {
            if {![dict exists $replay $key]} {
                error "the replayed cell list has no $key"
            }
            set best [$block findInst [dict get $replay $key]]
            if {$best eq "NULL" || $best ni [dict get $free BUFx4_ASAP7_75t_R]} {
                error "replayed spare [dict get $replay $key] for $key is not a free buffer"
            }
        }
        foreach spare [expr {$best eq "" ? [dict get $free BUFx4_ASAP7_75t_R] : {}}] {
            set box [$spare getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no free spare buffer for $net"
        }
        dict set free BUFx4_ASAP7_75t_R [lsearch -all -inline -not -exact [dict get $free BUFx4_ASAP7_75t_R] $best]
        lappend chain $best
    }
    dict set repeaters $net $chain
    note [format "repeaters on %s: %d over %s um" $net $count [um $length]]
}

# Connections. Every pin that a spare gives up leaves its tie net, which is routed again.
set route_nets {}
set taps {}
proc route {net} {
    if {[lsearch -exact $::route_nets [$net getName]] < 0} {
        lappend ::route_nets [$net getName]
    }
}
proc release {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        $iterm disconnect
        route $net
    }
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    route $net
    return $net
}

# A spare that the change uses is a working cell from here on, free of its dont_touch
foreach inst [concat [dict values $assigned] {*}[dict values $repeaters]] {
    $inst setDoNotTouch 0
}

# The net of each cone net in the database
set net_of {}
set tap_targets {}
set moved_loads {}
dict for {net members} $cone_nets {
    set net [canonical $net]
    if {[dict exists $net_of $net]} continue
    if {[dict exists $bound $net]} {
        lassign [dict get $bound $net] kind iterm
        switch $kind {
            source {
                set database_net [$iterm getNet]
                if {$database_net eq "NULL"} {
                    set database_net [new_net eco_[string map {. _ [ _ ] _} $net]]
                    $iterm connect $database_net
                } else {
                    dict set tap_targets $net [$database_net getName]
                }
            }
            tree {
                dict set tap_targets $net tree
                set database_net ""
            }
            load {
                set database_net [new_net eco_[string map {. _ [ _ ] _} $net]]
                lappend moved_loads "[$iterm getInst] [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
                release $iterm
                $iterm connect $database_net
            }
        }
        dict set net_of $net $database_net
    } else {
        dict set net_of $net [new_net eco_[string map {. _ [ _ ] _} $net]]
    }
}

# Whether a net carries its root net's value, through buffers and an even number of inverters
proc same_sense {net root} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $root} {
            return [expr {!$inverted}]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName] -> kind]} {
            return 0
        }
        set inverted [expr {$inverted ^ ($kind in {INV CKINV})}]
        set net [[first_input [$driver getInst]] getNet]
    }
    return 0
}

# A copy of a source's net behind its tree of buffers and inverter pairs, nearest to a point by its
# driver or loads. Only a local net of the same sense serves (pins within 40 um), since a long one
# runs above M5 for most of its way, where no branch may start.
proc tree_copy {source point} {
    lassign $point x y
    set local [ord::microns_to_dbu 40]
    set best ""
    set nets [list [$source getNet]]
    for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            set xs {}
            set ys {}
            set nearest ""
            foreach iterm [$net getITerms] {
                lassign [centre $iterm] pin_x pin_y
                lappend xs $pin_x
                lappend ys $pin_y
                set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
            set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {[same_sense $net [$source getNet]] && $spread <= $local && ($best eq "" || $nearest < $best_distance)} {
                set best $net
                set best_distance $nearest
            }
        }
        set nets $next
    }
    if {$best eq ""} {
        error "no local copy of [[$source getNet] getName] near ([um $x], [um $y])"
    }
    return $best
}

dict for {name cell} $cells {
    set inst [dict get $assigned $name]
    lassign $cell master connections
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            release $iterm
        }
    }
    dict for {pin net} $connections {
        set net [canonical $net]
        set iterm [$inst findITerm $pin]
        set database_net [dict get $net_of $net]
        if {$database_net eq ""} {
            set database_net [tree_copy [lindex [dict get $bound $net] 1] [centre $iterm]]
            dict set tap_targets $net [$database_net getName]
        }
        # A repeated net: the driver feeds the first buffer, the last buffer the loads
        if {[dict exists $repeaters $net] && [$iterm isOutputSignal]} {
            set chain [dict get $repeaters $net]
            set previous [new_net eco_[string map {. _ [ _ ] _} $net]_0]
            $iterm connect $previous
            set index 1
            foreach buffer $chain {
                release [$buffer findITerm A]
                [$buffer findITerm A] connect $previous
                set previous [expr {$index < [llength $chain] ? [new_net eco_[string map {. _ [ _ ] _} $net]_$index] : $database_net}]
                [$buffer findITerm Y] connect $previous
                incr index
            }
            continue
        }
        $iterm connect $database_net
        if {[dict exists $tap_targets $net] && [$iterm isInputSignal]} {
            dict lappend taps [$database_net getName] "[$inst getName]/$pin"
        }
    }
}

# A net that lost a pin is routed in full, so it is no tap
foreach name [dict keys $taps] {
    if {[lsearch -exact $route_nets $name] >= 0} {
        dict unset taps $name
    }
}

# Tie nets left without a load keep their driver alone and no wires
foreach name $route_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
        note "net $name has one pin left"
    }
}

# The cell list, the nets to route and the taps
set handle [open $results/eco_cells.txt w]
dict for {name inst} $assigned {
    puts $handle "$name [$inst getName]"
}
dict for {net chain} $repeaters {
    set index 0
    foreach inst $chain {
        puts $handle "repeat:$net:$index [$inst getName]"
        incr index
    }
}
close $handle
# Loads that left their nets, with the nets they left, for the proof against the start
set handle [open $results/eco_loads.txt w]
foreach load $moved_loads {
    lassign $load inst pin net
    puts $handle "[$inst getName] $pin $net"
}
close $handle
set handle [open $results/eco_route_nets.txt w]
foreach name $route_nets {
    puts $handle $name
}
close $handle
set handle [open $results/eco_taps.txt w]
dict for {net pins} $taps {
    puts $handle "$net [join $pins]"
}
close $handle

dict for {name inst} $assigned {
    set box [$inst getBBox]
    note [format "%-22s %-20s on %-22s at (%s, %s)" $name [lindex [dict get $cells $name] 0] [$inst getName] [um [$box xMin]] [um [$box yMin]]]
}
dict for {net chain} $repeaters {
    note "$net repeated by [join [lmap inst $chain {$inst getName}] {, }]"
}
note "nets routed in full: [llength $route_nets]; existing nets tapped: [dict size $taps]"
close $summary
write_def $results/eco_patched.def
