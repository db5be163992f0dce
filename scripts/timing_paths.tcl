# Worst paths of a routed csi_top for the run records, one corner per call.
# LAYOUT=final.odb|final.def SPEF=CORNER.spef CORNER=SS|TT|FF [OUT=dir] [MODES="func shift"] [THREADS=4] openroad -exit -no_init scripts/timing_paths.tcl
# tclsh scripts/timing_paths.tcl tables OUT [report.json] prints the tables of OUT as reStructuredText.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc fail {message} {
    puts "timing_paths FAIL $message"
    exit 1
}

# Tables
if {[info commands read_liberty] eq ""} {
    if {[lindex $argv 0] ne "tables" || [llength $argv] < 2} {
        fail "usage: tclsh $script tables OUT \[report.json\]"
    }
    set out [lindex $argv 1]
    set report [lindex $argv 2]

    set rows {}
    set files [lsort [glob -nocomplain [file join $out *.tsv]]]
    if {![llength $files]} {
        fail "no rows in $out"
    }
    # A session that stopped or failed leaves no clean end row, and its rows are not used
    foreach file $files {
        set channel [open $file]
        set lines [split [read -nonewline $channel] \n]
        close $channel
        set last [split [lindex $lines end] \t]
        if {[lindex $last 0] ne "end" || [lindex $last 3] != 0} {
            fail "[file tail $file] is from a session that did not pass"
        }
        foreach line $lines {
            set row [split $line \t]
            if {[lindex $row 0] ni {worst setup lane limit case exception exception_group endpoints end}} {
                fail "[file tail $file]: cannot read the row $line"
            }
            lappend rows $row
        }
    }
    set figures {}
    if {$report ne ""} {
        package require json
        set channel [open $report]
        set figures [dict get [json::json2dict [read $channel]] figures]
        close $channel
    }

    proc literal {text} {
        expr {$text eq "" ? "" : "``$text``"}
    }
    proc ps {value} {
        format %.1f $value
    }
    proc register {name} {
        regsub {\$_[A-Z0-9_]+_(/[A-Za-z0-9_\[\]]+)?$} $name {\1} plain
        return $plain
    }
    proc table {header body} {
        set widths [lmap cell $header { string length $cell }]
        foreach row $body {
            set index 0
            foreach cell $row {
                lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
                incr index
            }
        }
        set rule [join [lmap width $widths { string repeat = $width }] "  "]
        set lines [list $rule]
        foreach row [concat [list $header] [list {}] $body] {
            if {![llength $row]} {
                lappend lines $rule
                continue
            }
            set cells {}
            foreach cell $row width $widths {
                lappend cells [format %-*s $width $cell]
            }
            lappend lines [string trimright [join $cells "  "]]
        }
        lappend lines $rule
        puts [join $lines \n]
        puts ""
    }
    proc rows_of {rows kind} {
        lmap row $rows { if {[lindex $row 0] ne $kind} continue; lrange $row 1 end }
    }

    # Worst setup endpoints
    foreach row [rows_of $rows setup] {
        lassign $row mode corner rank slack start end units
        dict lappend setup "$mode $corner" [list $rank [ps $slack] [literal [register $start]] [literal [register $end]] [join $units ", "]]
    }
    if {[info exists setup]} {
        dict for {session body} $setup {
            lassign $session mode corner
            puts "Worst setup endpoints, $mode mode at $corner:\n"
            table {rank "slack (ps)" "start point" "end point" "units crossed"} $body
        }
    }

    # Worst setup and hold by mode and corner
    set body {}
    set hold {}
    foreach row [rows_of $rows worst] {
        lassign $row mode corner side slack start end units
        set figure ${side}_slack_${mode}_${corner}_ns
        set signed n/a
        set apart n/a
        if {[dict exists $figures $figure]} {
            set signed [ps [expr {1000.0 * [dict get $figures $figure]}]]
            set apart [format %.2f [expr {abs($slack - 1000.0 * [dict get $figures $figure]) < 0.005 ? 0 : $slack - 1000.0 * [dict get $figures $figure]}]]
        }
        dict set worst "$mode $corner" $side [list [ps $slack] $signed $apart]
        if {$side eq "hold"} {
            lappend hold [list $mode $corner [ps $slack] [literal [register $start]] [literal [register $end]] [join $units ", "]]
        }
    }
    if {[info exists worst]} {
        dict for {session sides} $worst {
            lappend body [concat $session [dict get $sides setup] [dict get $sides hold]]
        }
        puts "Worst slack against the sign-off report:\n"
        table {mode corner "setup (ps)" "sign-off" "apart" "hold (ps)" "sign-off" "apart"} $body
        puts "Worst hold path by mode and corner:\n"
        table {mode corner "slack (ps)" "start point" "end point" "units crossed"} $hold
    }

    # Paths that the architecture fixes
    set body {}
    foreach row [rows_of $rows lane] {
        lassign $row mode corner lane read read_start read_end loop loop_end
        lappend body [list $mode $corner $lane [ps $read] [literal [register $read_start]] [literal [register $read_end]] [ps $loop] [literal [register $loop_end]]]
    }
    if {[llength $body]} {
        puts "Coefficient read to each lane's operand registers, and each lane's accumulate loop:\n"
        table {mode corner lane "read (ps)" "SRAM pin" "operand register" "loop (ps)" "accumulator"} $body
    }

    # What limits the worst path
    foreach row [rows_of $rows limit] {
        lassign $row mode corner start end slack period what budget launch cells buffers logic wire skew margin
        set sentence "In $mode mode at $corner the worst path runs from [literal [register $start]] to [literal [register $end]] with [ps $slack] ps of slack, and it is limited by $what."
        set parts {}
        if {$budget > 0} {
            lappend parts "[ps $budget] ps of port budget"
        }
        if {$launch > 0} {
            lappend parts "[ps $launch] ps of clock-to-output"
        }
        lappend parts "$cells cells ($buffers of them buffers) with [ps $logic] ps" "[ps $wire] ps of wire"
        if {$skew > 0} {
            lappend parts "[ps $skew] ps of clock skew against the path"
        }
        lappend parts "[ps $margin] ps of setup and uncertainty"
        puts "$sentence Of the [ps $period] ps period it spends [join [lrange $parts 0 end-1] ", "] and [lindex $parts end].\n"
    }

    # Exceptions, counted at one corner of each mode, SS where there is one
    set counted {}
    foreach row [rows_of $rows exception] {
        lassign $row mode corner
        if {![dict exists $counted $mode] || $corner eq "SS"} {
            dict set counted $mode $corner
        }
    }
    set rows [lmap row $rows {
        if {[lindex $row 0] in {exception exception_group case endpoints} && [dict exists $counted [lindex $row 1]]
            && [dict get $counted [lindex $row 1]] ne [lindex $row 2]} continue
        set row
    }]
    set body {}
    foreach row [rows_of $rows exception] {
        lassign $row mode corner site command count text
        dict set exception $site command $text
        dict set exception $site $mode $count
    }
    if {[info exists exception]} {
        set modes [lsort -unique [lmap row [rows_of $rows exception] { lindex $row 0 }]]
        dict for {site entry} $exception {
            set row [list [literal [dict get $entry command]] $site]
            foreach mode $modes {
                lappend row [expr {[dict exists $entry $mode] ? [dict get $entry $mode] : "n/a"}]
            }
            lappend body $row
        }
        puts "Endpoints under each exception:\n"
        table [concat {exception line} $modes] $body
    }
    set body {}
    set pins {}
    foreach row [rows_of $rows exception_group] {
        lassign $row mode corner site name count
        dict lappend groups "$mode $site" [list $name $count]
        regexp {([^/ ]+)$} $name -> pin
        if {[string match "port *" $name]} {
            set pin port
        }
        dict set pins "$mode $site" $pin [expr {[dict exists $pins "$mode $site" $pin] ? [dict get $pins "$mode $site" $pin] + $count : $count}]
    }
    if {[info exists groups]} {
        dict for {key members} $groups {
            lassign $key mode site
            set shown [lmap member [lrange $members 0 5] { format "%s %s" [literal [lindex $member 0]] [lindex $member 1] }]
            if {[llength $members] > 6} {
                set rest 0
                foreach member [lrange $members 6 end] {
                    incr rest [lindex $member 1]
                }
                lappend shown "$rest more in [expr {[llength $members] - 6}] groups"
            }
            set kinds [lmap {pin count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $pins $key]] { format "%s %s" $pin $count }]
            lappend body [list $mode $site [join $kinds ", "] [join $shown ", "]]
        }
        puts "Endpoints under each exception by register and pin:\n"
        table {mode line pins registers} $body
    }
    set body {}
    foreach row [rows_of $rows case] {
        lassign $row mode corner site value ports
        lappend body [list $mode $site [literal [join $ports " "]] $value]
    }
    if {[llength $body]} {
        puts "Case analysis:\n"
        table {mode line ports value} $body
    }
    set body {}
    foreach row [rows_of $rows endpoints] {
        lassign $row mode corner timed excepted
        set sum 0
        foreach other [rows_of $rows exception] {
            if {[lrange $other 0 1] eq [list $mode $corner] && [string is integer [lindex $other 4]]} {
                incr sum [lindex $other 4]
            }
        }
        lappend body [list $mode $corner $timed $excepted $sum]
    }
    if {[llength $body]} {
        puts "Timed endpoints, those under some exception, and the sum over the exceptions:\n"
        table {mode corner "timed endpoints" "under an exception" "sum over exceptions"} $body
    }
    exit 0
}

# One session for each mode
if {![info exists ::env(MODE)]} {
    set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : {func shift}}]
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
    set failed 0
    foreach mode $modes {
        set ::env(MODE) $mode
        if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $threads $script 2>@1} output]} {
            set failed 1
        }
        foreach line [split $output \n] {
            if {[regexp {^(timing_paths|Error|\[ERROR)} $line]} {
                puts $line
            }
        }
    }
    unset ::env(MODE)
    puts "timing_paths [expr {$failed ? "FAIL" : "PASS"}]"
    exit $failed
}

# Inputs
set mode $::env(MODE)
foreach name {LAYOUT SPEF CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$mode: $name is not set"
    }
}
set corner $::env(CORNER)
set layout [file normalize $::env(LAYOUT)]
set spef [file normalize $::env(SPEF)]
set sdc $root/constraints/csi_$mode.sdc
if {$corner ni {SS TT FF}} {
    fail "$mode: corner $corner is none of SS, TT and FF"
}
foreach file [list $layout $spef $sdc] {
    if {![file readable $file]} {
        fail "$mode $corner: cannot read $file"
    }
}
set out [file normalize [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/build/timing_paths"}]]
file mkdir $out/liberty
set session ${mode}_$corner
set rows [open $out/$session.tsv w]
set failures {}

proc row {args} {
    puts $::rows [join $args \t]
}
proc problem {message} {
    lappend ::failures $message
    puts "timing_paths FAIL $::session: $message"
}

# Libraries of the corner
# The ICG cells' clock arc carries a when condition that the timer evaluates against case analysis,
# so behind a gate whose enable is held the registers would go untimed. We read a run-time copy of
# the sequential libraries without it, as sign-off does.
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
suppress_message STA 1212
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        # Some groups have a later release beside the first. Sign-off reads the first one.
        set file [lindex [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
        if {$file eq ""} {
            fail "$session: no $group $flavour library at $corner"
        }
        if {$group eq "SEQ"} {
            set source [open $file]
            set copy [open $out/liberty/[file tail $file] w]
            set in_timing 0
            foreach line [split [read $source] \n] {
                if {[regexp {^\s*(timing|internal_power|leakage_power|pin|cell)\s*\(} $line -> group_name]} {
                    set in_timing [expr {$group_name eq "timing"}]
                }
                if {$in_timing && [string match {*when : "(ENA) + (!ENA \* SE)";*} $line]} {
                    continue
                }
                puts $copy $line
            }
            close $source
            close $copy
            set file $out/liberty/[file tail $file]
        }
        read_liberty $file
    }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# Layout and parasitics
if {[string match *.def $layout]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
        read_lef $platform/lef/$sram.lef
    }
    read_def $layout
} else {
    read_db $layout
}
proc parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
    read_spef $::spef
    sta::set_path_divider /
}
parasitics

# Constraints of the mode, with the tree built and clocks propagated
source [file dirname $script]/exception_endpoints.tcl
exceptions::watch
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cd $root
if {[catch {source $sdc} message]} {
    puts $::errorInfo
    fail "$session: [file tail $sdc]: $message"
}
cd $out
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asked for clock arrivals, after which the timer keeps each net's reduced model.
# Reading the parasitics again brings in the loads that it set.
parasitics

# A net with loads and no parasitics would be timed as ideal wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
    problem "parasitics: partially annotated drivers, or no annotation report"
}
set bare 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
        incr bare
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr bare
    }
}
if {$bare} {
    problem "parasitics: $bare loaded nets have none in [file tail $spef]"
}

# Units
# A unit is the instance prefix under csi_top, a lane of the array or an SRAM. Synthesis
# flattens the logic, so an unnamed gate takes the one unit that all of its fan-in registers
# belong to, else the one of all its fan-out registers, else none.
proc named_unit {instance} {
    set name [get_full_name $instance]
    if {[regexp {^(u_mac_array\.gen_lane\[\d+\])\.} $name -> lane]} {
        return $lane
    }
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        return [regsub {\.u_macro$} $name {}]
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

proc cone_unit {pin} {
    foreach search {{get_fanin -to} {get_fanout -from}} option {-startpoints_only -endpoints_only} {
        set units {}
        foreach other [{*}$search $pin -flat $option] {
            if {[$other is_top_level_port]} continue
            dict set units [named_unit [$other instance]] 1
        }
        set only [lindex [dict keys $units] 0]
        if {[dict size $units] == 1 && $only ne ""} {
            return $only
        }
    }
    return ""
}

# Read a path end's pins before any other search or trace, which may free it
proc path_pins {end} {
    set pins {}
    set points [get_property $end points]
    foreach point $points {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        if {[sta::pin_direction $pin] eq "output" || $point eq [lindex $points end]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc path_units {pins} {
    set units {}
    foreach pin $pins {
        set instance [$pin instance]
        if {![info exists ::unit_of($instance)]} {
            set ::unit_of($instance) [named_unit $instance]
            if {$::unit_of($instance) eq ""} {
                set ::unit_of($instance) [cone_unit $pin]
            }
        }
        set unit $::unit_of($instance)
        if {$unit ne "" && $unit ne [lindex $units end]} {
            lappend units $unit
        }
    }
    return $units
}

proc start_pin {end} {
    get_property [lindex [get_property $end points] 0] pin
}
proc start_of {end} {
    get_full_name [start_pin $end]
}
proc end_of {end} {
    get_full_name [get_property $end endpoint]
}
proc worst {side args} {
    lindex [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0
}

# Worst setup and hold
foreach side {max min} word {setup hold} {
    set end [worst $side]
    if {$end eq ""} {
        problem "no $word path"
        continue
    }
    set fields [list [get_property $end slack] [start_of $end] [end_of $end]]
    set through [start_pin $end]
    set to [get_property $end endpoint]
    set pins [path_pins $end]
    row worst $mode $corner $word {*}$fields [path_units $pins]
    sta::redirect_string_begin
    report_checks -path_delay $side -through $through -to $to -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 3
    set text [sta::redirect_string_end]
    set channel [open $out/${session}_$word.rpt w]
    puts $channel $text
    close $channel
    set report($word) $text
}

if {[string match func* $mode]} {
    # Five worst setup endpoints
    set ends [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {[llength $ends] < 5} {
        problem "fewer than five setup endpoints"
    }
    set worst_ends [lmap end [lrange $ends 0 4] {
        list [get_property $end slack] [start_of $end] [end_of $end] [path_pins $end]
    }]
    set rank 0
    foreach entry $worst_ends {
        lassign $entry slack start end pins
        row setup $mode $corner [incr rank] $slack $start $end [path_units $pins]
    }

    # Lanes, their operand and accumulator registers, and the coefficient SRAMs
    # csi8 reads its own copy of the package (CSI_PACKAGE=build/csi8/source/rtl/csi_pkg.sv)
    set package_file [expr {[info exists ::env(CSI_PACKAGE)] ? $::env(CSI_PACKAGE) : "$root/rtl/csi_pkg.sv"}]
    set package [open $package_file]
    if {![regexp {localparam\s+int\s+LANES\s*=\s*(\d+)\s*;} [read $package] -> lanes]} {
        fail "$session: no LANES in $package_file"
    }
    close $package
    set coefficient_srams {}
    set registers {}
    foreach instance [get_cells *] {
        set name [get_full_name $instance]
        if {[regexp {^u_mac_array\.gen_lane\[(\d+)\]\.u_lane\.(op_[xy]_(re|im)|acc_re|acc_im)\[\d+\]} $name -> lane register]} {
            dict lappend registers $lane [expr {[string match op_* $register] ? "operand" : "accumulator"}] $instance
        } elseif {[regexp {^u_coef_buf\..*\.u_macro$} $name] && [[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
            lappend coefficient_srams $instance
        }
    }
    if {![llength $coefficient_srams]} {
        problem "no coefficient SRAM under u_coef_buf"
    }
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set found {}
        if {[dict exists $registers $lane]} {
            foreach {kind instance} [dict get $registers $lane] {
                dict lappend found $kind $instance
            }
        }
        if {![dict exists $found operand] || ![dict exists $found accumulator]} {
            problem "lane $lane: no operand or no accumulator registers"
            continue
        }
        if {![llength $coefficient_srams]} continue

        # A search frees the path ends of the one before, so each is read at once.
        # The coefficient word read in one cycle is an operand in the next.
        set read [worst max -from $coefficient_srams -to [dict get $found operand]]
        if {$read eq ""} {
            problem "lane $lane: no path from a coefficient SRAM to its operand registers"
            continue
        }
        set fields [list [get_property $read slack] [start_of $read] [end_of $read]]

        # One product a cycle: accumulator through the adder and back
        set loop [worst max -from [dict get $found accumulator] -to [dict get $found accumulator]]
        if {$loop eq ""} {
            problem "lane $lane: no accumulate loop"
            continue
        }
        row lane $mode $corner $lane {*}$fields [get_property $loop slack] [end_of $loop]
    }
    if {[dict size $registers] != $lanes} {
        problem "[dict size $registers] lanes in the layout, $lanes in rtl/csi_pkg.sv"
    }

    # What limits the worst setup path, read from its report
    set rows_of_path {}
    foreach line [split $report(setup) \n] {
        # The last two numbers of a row are its delay and time, after fanout, capacitance and slew
        if {[regexp {(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(?:[v^]\s+)?([^-\s0-9].*)$} $line -> delay time text]} {
            lappend rows_of_path [list $delay $time $text]
        } elseif {[regexp {^\s+(-?[0-9]+\.[0-9]+)\s+(data arrival time|data required time)$} $line -> time text]} {
            lappend rows_of_path [list 0 $time $text]
        }
    }
    set end [worst max]
    set start [start_of $end]
    set start_pin [start_pin $end]
    set slack [get_property $end slack]
    set end_name [end_of $end]
    set budget 0
    set launch 0
    set logic 0
    set cells 0
    set buffers 0
    set wire 0
    set margin 0
    set section launch
    set last_instance ""
    set launch_latency 0
    set capture_latency 0
    set edge 0
    foreach entry $rows_of_path {
        lassign $entry delay time text
        regexp {^(\S+)} $text -> pin
        switch -glob -- $section,$text {
            "launch,input external delay" {
                set budget $delay
                set section data
                set last_instance ""
            }
            "launch,*" {
                if {[string first "$start " $text] == 0} {
                    set launch $delay
                    set section data
                    set last_instance [file dirname $pin]
                } else {
                    set launch_latency $time
                }
            }
            "data,data arrival time" {
                set section capture
            }
            "data,*" {
                set instance [expr {[string match "* (in)" $text] || [string match "* (out)" $text] ? "" : [file dirname $pin]}]
                if {$instance ne "" && $instance eq $last_instance} {
                    set logic [expr {$logic + $delay}]
                    incr cells
                    set master [lindex [regexp -inline {\(([^)]*)\)$} $text] 1]
                    if {[regexp {^(BUF|HB|INV)} $master]} {
                        incr buffers
                    }
                } else {
                    set wire [expr {$wire + $delay}]
                }
                set last_instance $instance
            }
            "capture,clock * edge)" {
                set edge $time
            }
            "capture,output external delay" {
                set budget [expr {-$delay}]
            }
            "capture,clock uncertainty" -
            "capture,clock reconvergence pessimism" -
            "capture,library setup time" {
                set margin [expr {$margin - $delay}]
            }
            "capture,data required time" {
                set section done
            }
            "capture,*" {
                set capture_latency [expr {$time - $edge}]
            }
        }
    }
    if {$section ne "done"} {
        problem "cannot read the worst setup path's report"
    } else {
        set skew [expr {$launch_latency - $capture_latency}]
        set what "logic depth ($cells cells)"
        set largest $logic
        if {$wire > $largest} {
            set what "wire ([format %.0f $wire] ps)"
            set largest $wire
        }
        if {$launch > $largest} {
            set kind "the register's clock-to-output"
            if {![$start_pin is_top_level_port] && [[[sta::sta_to_db_inst [$start_pin instance]] getMaster] isBlock]} {
                set kind "the SRAM clock-to-output"
            }
            set what "$kind ([format %.0f $launch] ps)"
            set largest $launch
        }
        if {$skew > $largest} {
            set what "clock skew ([format %.0f $skew] ps)"
            set largest $skew
        }
        if {$budget > $largest} {
            set what "the port budget ([format %.0f $budget] ps)"
            set largest $budget
        }
        set period [get_property [lindex [all_clocks] 0] period]
        foreach clock [all_clocks] {
            if {[get_full_name $clock] eq "clk_core"} {
                set period [get_property $clock period]
            }
        }
        row limit $mode $corner $start $end_name $slack $period $what $budget $launch $cells $buffers $logic $wire $skew $margin
        puts "timing_paths $session limit: $what; budget $budget launch $launch logic $logic in $cells cells wire $wire skew $skew margin $margin"
    }
}

# Exceptions
exceptions::count $mode $corner

row end $mode $corner [llength $failures]
close $rows
if {[llength $failures]} {
    exit 1
}
puts "timing_paths PASS $session"
