# Netlist queries shared by the scan steps and the floorplan check

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[first_input $inst] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flop that drives a data pin through buffers and inverters alone, if any
proc flop_behind {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return NULL
        }
        set net [[first_input $inst] getNet]
    }
    return NULL
}

# A synchronizer's first stage: a flop whose data comes straight from a flop of another clock
proc synchronizer_first_stage {inst} {
    # The synchronizer wrapper's first stage sits behind its synchronous-reset gate, so it is known
    # by its name as well as by the flop of another clock in front of it.
    if {[string match {*_sync.stage1*} [$inst getName]]} {
        return 1
    }
    set source [flop_behind [$inst findITerm D]]
    if {$source eq "NULL" || [$source findITerm CLK] eq "NULL"} {
        return 0
    }
    expr {[clock_port [$source findITerm CLK]] ne [clock_port [$inst findITerm CLK]]}
}

# A spare flop: data, scan input and scan enable driven by tie cells, output without a load. Once
# a change uses it, it is a register like any other and belongs in a chain.
proc spare_flop {inst} {
    foreach pin {D SI SE} {
        set driver [driver_of [[$inst findITerm $pin] getNet]]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    set net [[$inst findITerm QN] getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1}
}
