# Endpoints under each timing exception of a mode, sourced by scripts/timing_paths.tcl
namespace eval exceptions {
    variable recorded {}
    variable commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
                       set_disable_timing set_clock_groups}
}

# Record each exception with its SDC line as the SDC is read
proc exceptions::watch {} {
    variable commands
    foreach command $commands {
        rename ::$command ::exceptions::real_$command
        # The timer reads each frame's command as a list, so the body must parse as one.
        proc ::$command {args} [format {
            exceptions::record %1$s $args
            uplevel 1 [linsert $args 0 ::exceptions::real_%1$s]
        } $command]
    }
}

proc exceptions::record {command arguments} {
    variable recorded
    set site ?
    set text $command
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
            set site [file tail [dict get $frame file]]:[dict get $frame line]
            set text [regsub -all {\s+} [dict get $frame cmd] " "]
            break
        }
    }
    lappend recorded [list $command $site $text $arguments]
}

# Register or port that an endpoint belongs to, with bit indices folded
proc exceptions::group {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return "port [regsub -all {\[\d+\]} $name {[*]}]"
    }
    regexp {/([^/]+)$} $name -> pin_name
    set register [regsub {\$_[A-Za-z0-9_]*$} [get_full_name [$pin instance]] {}]
    return "[regsub -all {\[\d+\]} $register {[*]}]/$pin_name"
}

proc exceptions::endpoints {side filters} {
    set found {}
    foreach end [find_timing_paths -path_delay $side {*}$filters -group_path_count 100000000 -endpoint_path_count 1 \
                     -unique_paths_to_endpoint] {
        dict set found [get_full_name [$end pin]] [$end pin]
    }
    return $found
}

proc exceptions::count {mode corner} {
    variable recorded
    set timed [dict merge [endpoints max {}] [endpoints min {}]]
    set excepted {}
    foreach entry $recorded {
        lassign $entry command site text arguments
        if {$command eq "set_case_analysis"} {
            row case $mode $corner $site [lindex $arguments 0] [lmap object [lindex $arguments 1] { get_full_name $object }] $text
            continue
        }

        set filters {}
        set setup 0
        set hold 0
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
                lappend filters $word [lindex $arguments [incr index]]
            } elseif {$word eq "-setup"} {
                set setup 1
            } elseif {$word eq "-hold"} {
                set hold 1
            } elseif {$word eq "-comment"} {
                incr index
            }
        }

        # A hold-only false path leaves the setup side of the same paths, and the setup search
        # finds exactly the endpoints that it covers. Full false paths, disabled arcs and clock
        # groups leave nothing to search, so they cannot be counted here.
        set side ""
        switch -- $command {
            set_max_delay {
                set side max
            }
            set_min_delay {
                set side min
            }
            set_multicycle_path {
                set side [expr {$hold && !$setup ? "min" : "max"}]
            }
            set_false_path {
                if {$hold && !$setup} {
                    set side max
                }
            }
        }
        if {$side eq "" || ![llength $filters]} {
            problem "exception at $site ($command) cannot be counted"
            row exception $mode $corner $site $command ? $text
            continue
        }
        set covered [endpoints $side $filters]
        set excepted [dict merge $excepted $covered]
        row exception $mode $corner $site $command [dict size $covered] $text
        set groups {}
        dict for {name pin} $covered {
            dict incr groups [group $pin]
        }
        foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
            row exception_group $mode $corner $site $name $count
        }
    }
    row endpoints $mode $corner [dict size $timed] [dict size $excepted]
}
