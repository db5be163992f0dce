# Failing endpoints of a routed csi_top by unit and path class, one SDC and corner per call.
# LAYOUT=final.odb|final.def SPEF=CORNER.spef CORNER=SS|TT|FF SDC=constraints/MODE.sdc [OUT=dir] [THREADS=4] openroad -exit -no_init scripts/path_classes.tcl
# tclsh scripts/path_classes.tcl tables OUT [report.json] prints the tables of OUT as reStructuredText.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc fail {message} {
    puts "path_classes FAIL $message"
    exit 1
}

set classes {reset input output sram_read sram_write gate_enable register}
set class_names {
    reset "reset" input "input port" output "output port" sram_read "SRAM read" sram_write "SRAM write"
    gate_enable "clock-gate enable" register "register to register"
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
            if {[lindex $row 0] ni {overall class overlap path port end}} {
                fail "[file tail $file]: cannot read the row $line"
            }
            lappend rows $row
        }
    }
    set figures {}
    if {$report ne ""} {
        if {![file readable $report]} {
            fail "cannot read $report"
        }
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
    proc median {values} {
        set values [lsort -real $values]
        set count [llength $values]
        if {$count % 2} {
            return [lindex $values [expr {$count / 2}]]
        }
        expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
    }
    proc spread {values {format %.1f}} {
        set values [lmap value $values { if {![string is double -strict $value]} continue; set value }]
        if {![llength $values]} {
            return {n/a n/a n/a}
        }
        lmap value [list [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values]] {
            format $format $value
        }
    }

    # Worst and total negative slack
    set body {}
    foreach row [rows_of $rows overall] {
        lassign $row mode corner side wns tns failing
        set figure ${side}_slack_${mode}_${corner}_ns
        set signed n/a
        set apart n/a
        if {[dict exists $figures $figure]} {
            set signed [expr {1000.0 * [dict get $figures $figure]}]
            set apart [format %.2f [expr {abs($wns - $signed) < 0.005 ? 0 : $wns - $signed}]]
            set signed [ps $signed]
        }
        lappend body [list $mode $corner $side [ps $wns] [ps $tns] $failing $signed $apart]
    }
    puts "Worst slack, total negative slack and failing endpoints, against the sign-off report:\n"
    table {mode corner check "worst slack (ps)" "TNS (ps)" "failing endpoints" "sign-off (ps)" "apart"} $body

    # Failing endpoints by class and unit
    set sums {}
    set cross {}
    foreach row [rows_of $rows class] {
        lassign $row mode corner side class unit count wns tns
        set key "$mode $corner $side"
        foreach {table name} [list by_class $class by_unit $unit] {
            if {[dict exists $sums $key $table $name]} {
                lassign [dict get $sums $key $table $name] sum worst total
                dict set sums $key $table $name [list [expr {$sum + $count}] [expr {min($worst, $wns)}] [expr {$total + $tns}]]
            } else {
                dict set sums $key $table $name [list $count $wns $tns]
            }
        }
        dict set cross $key $unit $class $count
    }
    set overlaps {}
    foreach row [rows_of $rows overlap] {
        lassign $row mode corner side matched count
        dict lappend overlaps "$mode $corner $side" [format "%s %s" $count [join [lmap class $matched { dict get $class_names $class }] " and "]]
    }
    if {[dict size $sums]} {
        dict for {key tables} $sums {
            lassign $key mode corner side
            set all_count 0
            set all_worst 0
            set all_total 0
            set body {}
            foreach class $classes {
                lassign {0 "" 0} count worst total
                if {[dict exists $tables by_class $class]} {
                    lassign [dict get $tables by_class $class] count worst total
                    set all_worst [expr {min($all_worst, $worst)}]
                    set worst [ps $worst]
                }
                incr all_count $count
                set all_total [expr {$all_total + $total}]
                lappend body [list [dict get $class_names $class] $count $worst [ps $total]]
            }
            lappend body [list all $all_count [ps $all_worst] [ps $all_total]]
            puts "Failing $side endpoints by path class, $mode mode at $corner:\n"
            table {"path class" endpoints "WNS (ps)" "TNS (ps)"} $body
            if {[dict exists $overlaps $key]} {
                puts "A path that fits two classes is counted in the first of the table's order. Paths that fit two: [join [dict get $overlaps $key] ", "].\n"
            }

            set body {}
            foreach {unit entry} [lsort -stride 2 -index {1 2} -real [dict get $tables by_unit]] {
                lassign $entry count worst total
                set counts [lmap class $classes {
                    expr {[dict exists $cross $key $unit $class] ? [dict get $cross $key $unit $class] : 0}
                }]
                lappend body [concat [list $unit $count [ps $worst] [ps $total]] $counts]
            }
            puts "Failing $side endpoints by unit and path class, $mode mode at $corner:\n"
            table [concat {unit endpoints "WNS (ps)" "TNS (ps)"} [lmap class $classes { dict get $class_names $class }]] $body
        }
    }

    # Worst paths
    foreach row [rows_of $rows path] {
        dict lappend paths [lrange $row 0 1] [lrange $row 2 end]
    }
    if {[info exists paths]} {
        dict for {key entries} $paths {
            lassign $key mode corner
            set slacks {}
            set depths {}
            set buffers {}
            set vt {R {} L {} SL {}}
            set shares {}
            set launches {}
            set captures {}
            set pessimisms {}
            set buckets {}
            foreach entry $entries {
                lassign $entry rank slack start end class depth buffer r l sl launch capture crpr
                lappend slacks $slack
                lappend depths $depth
                lappend buffers $buffer
                dict lappend vt R $r
                dict lappend vt L $l
                dict lappend vt SL $sl
                lappend shares [expr {$r + $l + $sl ? 100.0 * $sl / ($r + $l + $sl) : 0}]
                lappend launches $launch
                lappend captures $capture
                lappend pessimisms $crpr
                set bucket [expr {$depth < 30 ? 5 * ($depth / 5) : 30}]
                dict lappend buckets $bucket [list $slack $class $r $l $sl [expr {[string is double -strict $launch] ? $launch + $capture : "n/a"}]]
            }
            set body [list \
                [concat [list "slack (ps)"] [spread $slacks]] \
                [concat [list "logic depth (cells)"] [spread $depths %.0f]] \
                [concat [list "buffers and inverters"] [spread $buffers %.0f]] \
                [concat [list "RVT cells"] [spread [dict get $vt R] %.0f]] \
                [concat [list "LVT cells"] [spread [dict get $vt L] %.0f]] \
                [concat [list "SLVT cells"] [spread [dict get $vt SL] %.0f]] \
                [concat [list "SLVT share (%)"] [spread $shares %.0f]] \
                [concat [list "launch clock past the common point (ps)"] [spread $launches]] \
                [concat [list "capture clock past the common point (ps)"] [spread $captures]] \
                [concat [list "clock reconvergence pessimism (ps)"] [spread $pessimisms]]]
            puts "The [llength $entries] worst setup endpoints' paths, $mode mode at $corner:\n"
            table {figure min median max} $body

            set body {}
            foreach bucket [lsort -integer [dict keys $buckets]] {
                set members [dict get $buckets $bucket]
                set label [expr {$bucket == 30 ? "30 or more" : "$bucket to [expr {$bucket + 4}]"}]
                set kinds {}
                foreach member $members {
                    dict incr kinds [dict get $class_names [lindex $member 1]]
                }
                set cells [lmap index {2 3 4} { tcl::mathop::+ {*}[lmap member $members { lindex $member $index }] }]
                lappend body [list $label [llength $members] [ps [tcl::mathfunc::min {*}[lmap member $members { lindex $member 0 }]]] \
                    {*}$cells [lindex [spread [lmap member $members { lindex $member 5 }]] 1] \
                    [join [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { format "%s %s" $count $kind }] ", "]]
            }
            puts "The same paths by logic depth:\n"
            table {"depth (cells)" paths "WNS (ps)" RVT LVT SLVT "median unshared clock (ps)" "path classes"} $body

            set body {}
            foreach entry [lrange $entries 0 9] {
                lassign $entry rank slack start end class depth buffer r l sl launch capture crpr
                lappend body [list $rank [ps $slack] [literal [register $start]] [literal [register $end]] [dict get $class_names $class] $depth "$r/$l/$sl" [lindex [spread $launch] 0] [lindex [spread $capture] 0]]
            }
            puts "The ten worst of them:\n"
            table {rank "slack (ps)" "start point" "end point" "path class" depth "R/L/SL" "launch unshared (ps)" "capture unshared (ps)"} $body
        }
    }

    # Port paths
    set body {}
    foreach row [rows_of $rows port] {
        lassign $row mode corner port direction slack start end inside latency
        set group [regsub {\[\d+\]$} $port {[*]}]
        dict set ports "$mode $corner" $group {}
        lappend port_paths($mode,$corner,$group) [list $port $direction $slack $start $end $inside $latency]
    }
    if {[info exists ports]} {
        dict for {key groups} $ports {
            lassign $key mode corner
            set body {}
            foreach group [dict keys $groups] {
                set sorted [lsort -real -index 2 $port_paths($mode,$corner,$group)]
                lassign [lindex $sorted 0] port direction slack start end inside latency
                set failing [llength [lmap member $sorted { if {[lindex $member 2] >= 0} continue; set member }]]
                lappend body [list [literal $port] $direction [ps $slack] "$failing of [llength $sorted]" [literal [register $start]] [literal [register $end]] [ps $inside] [ps $latency]]
            }
            puts "Port paths of the two streams, worst bit of each group, $mode mode at $corner:\n"
            table {port direction "slack (ps)" "bits failing" "start point" "end point" "inside the block (ps)" "register clock (ps)"} $body
            puts "Inside the block an input path runs from its pin to the register, and an output path from the register's clock pin to its pin. The register clock is the latency at that register's clock pin.\n"
        }
    }
    exit 0
}

# Inputs
foreach name {LAYOUT SPEF CORNER SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
set layout [file normalize $::env(LAYOUT)]
set spef [file normalize $::env(SPEF)]
set sdc [file normalize $::env(SDC)]
if {$corner ni {SS TT FF}} {
    fail "corner $corner is none of SS, TT and FF"
}
foreach file [list $layout $spef $sdc] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "$corner: cannot read $file"
    }
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
if {![string is integer -strict $threads] || $threads < 1} {
    fail "THREADS $threads is not a positive count"
}
set_thread_count $threads
set out [file normalize [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/build/path_classes"}]]
file mkdir $out/liberty
set session [file rootname [file tail $sdc]]_$corner
set rows [open $out/$session.tsv w]
set failures {}

proc row {args} {
    puts $::rows [join $args \t]
}
proc problem {message} {
    lappend ::failures $message
    puts "path_classes FAIL $::session: $message"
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
        if {[catch {read_liberty $file} message]} {
            fail "$session: [file tail $file]: $message"
        }
    }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    if {[catch {read_liberty $platform/lib/NLDM/$sram.lib} message]} {
        fail "$session: $sram.lib: $message"
    }
}

# Layout and parasitics
if {[catch {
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
} message]} {
    fail "$session: [file tail $layout]: $message"
}
if {[catch {ord::get_db_block} block] || $block eq "NULL" || ![llength [get_cells -quiet *]]} {
    fail "$session: no design in [file tail $layout]"
}
proc parasitics {} {
    if {[catch {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
        read_spef $::spef
        sta::set_path_divider /
    } message]} {
        fail "$::session: [file tail $::spef]: $message"
    }
}
parasitics

# Constraints, with the tree built and clocks propagated
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cd $root
if {[catch {source $sdc} message]} {
    puts $::errorInfo
    fail "$session: [file tail $sdc]: $message"
}
cd $out
if {![llength [all_clocks]]} {
    fail "$session: [file tail $sdc] defines no clock"
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set mode [expr {[info exists ::csi_mode] ? $::csi_mode : [file rootname [file tail $sdc]]}]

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
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr bare
    }
}
if {$bare} {
    problem "parasitics: $bare loaded nets have none in [file tail $spef]"
}

# Overall figures
proc ps {seconds} {
    sta::time_sta_ui $seconds
}
foreach side {max min} word {setup hold} {
    set wns [ps [sta::worst_slack_cmd $side]]
    set tns [ps [sta::total_negative_slack_cmd $side]]
    set failing($side) [sta::endpoint_violation_count $side]
    row overall $mode $corner $word $wns $tns $failing($side)
    puts "path_classes $session $word: worst slack $wns TNS $tns over $failing($side) failing endpoints"
}

# Path class and unit of a path end
# The start and end points are the launching pin (a flop's or SRAM's output, or a port) and the
# checked pin. A path that fits two classes takes the first in the order of the classes list.
set register_outputs {}
foreach pin [all_registers -edge_triggered -output_pins] {
    dict set register_outputs [get_full_name $pin] 1
}
set register_cells {}
foreach instance [all_registers -edge_triggered -cells] {
    dict set register_cells [get_full_name $instance] 1
}
proc is_macro {instance} {
    [[sta::sta_to_db_inst $instance] getMaster] isBlock
}
proc classes_of {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set start_port [$start is_top_level_port]
    set end_port [$finish is_top_level_port]
    set matched {}
    if {$start_port && [get_full_name $start] in {rst_core_n rst_cfg_n}} {
        lappend matched reset
    } elseif {$start_port} {
        lappend matched input
    }
    if {$end_port} {
        lappend matched output
    }
    if {!$start_port && [is_macro [$start instance]]} {
        lappend matched sram_read
    }
    if {!$end_port && [is_macro [$finish instance]]} {
        lappend matched sram_write
    }
    if {!$end_port && [string match ICG* [get_property [$finish instance] ref_name]] && [get_property $finish lib_pin_name] ne "CLK"} {
        lappend matched gate_enable
    }
    # The rest must run from a flop's output to a flop, or it stays without a class
    if {![llength $matched] && [dict exists $::register_outputs [get_full_name $start]]
        && [dict exists $::register_cells [get_full_name [$finish instance]]]} {
        lappend matched register
    }
    return $matched
}
proc unit_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set name [get_full_name [$pin instance]]
    if {[string first . $name] < 0} {
        return top
    }
    lindex [split $name .] 0
}

# Failing endpoints by class and unit, setup at the slow corners and hold at FF
# An endpoint captured by two clocks or groups has a path end in each, and it counts once, at its worst.
set side [expr {$corner eq "FF" ? "min" : "max"}]
set word [expr {$side eq "max" ? "setup" : "hold"}]
set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count [expr {$failing($side) + 10}] -endpoint_path_count 1]
set worst_of {}
foreach end $ends {
    set slack [get_property $end slack]
    if {$slack >= 0} continue
    set name [get_full_name [get_property $end endpoint]]
    if {[dict exists $worst_of $name] && [lindex [dict get $worst_of $name] 0] <= $slack} continue
    dict set worst_of $name [list $slack [classes_of $end] [unit_of [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}
set cells {}
set overlap {}
set unclassified {}
dict for {name entry} $worst_of {
    lassign $entry slack matched unit start
    if {![llength $matched]} {
        lappend unclassified "$start to $name"
        continue
    }
    if {[llength $matched] > 1} {
        dict incr overlap $matched
    }
    set class [lindex $matched 0]
    if {[dict exists $cells $class $unit]} {
        lassign [dict get $cells $class $unit] count worst total
        dict set cells $class $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    } else {
        dict set cells $class $unit [list 1 $slack $slack]
    }
}
set counted 0
dict for {class units} $cells {
    dict for {unit entry} $units {
        row class $mode $corner $word $class $unit {*}$entry
        incr counted [lindex $entry 0]
    }
}
dict for {matched count} $overlap {
    row overlap $mode $corner $word $matched $count
}
if {[llength $unclassified]} {
    problem "[llength $unclassified] failing $word endpoints fit no path class, such as [lindex $unclassified 0]"
}
if {$counted != [dict size $worst_of] || $counted != $failing($side)} {
    problem "the $word classes hold $counted endpoints, the path search found [dict size $worst_of] and the timer counts $failing($side)"
}
puts "path_classes $session $word: $counted failing endpoints in [llength [dict keys $cells]] classes"

# Launch and capture clock paths of the worst path from start to finish, read from its full report.
# The common point is the last pin that both clock paths pass. A port's external delay counts from
# its reference pin, whose clock path the report expands in the same way.
proc clock_paths {start finish} {
    set from [expr {[$start is_top_level_port] ? "-from" : "-through"}]
    sta::redirect_string_begin
    report_checks -path_delay max $from $start -to $finish -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    set start_name [get_full_name $start]
    set section launch
    set launch {}
    set capture {}
    set edges {}
    set found {crpr 0}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
            dict set edges $section $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?input external delay} $line]} {
            set section data
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set found crpr $delay
            set section after
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock uncertainty|library setup time|output external delay)} $line]} {
            set section after
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && $section eq "data"} {
            dict set found arrival $time
            set section capture
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
            dict set found slack $slack
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s} $line -> delay time pin]} {
            switch $section {
                launch {
                    if {$pin eq $start_name} {
                        dict set found start $time
                        set section data
                    } else {
                        dict set launch $pin $time
                    }
                }
                data {
                    if {$pin eq $start_name} {
                        dict set found start $time
                    }
                }
                capture {
                    dict set capture $pin $time
                }
            }
        }
    }
    if {![dict exists $found slack] || ![dict exists $found arrival] || ![dict exists $found start]
        || ![dict size $launch] || ![dict size $capture] || [dict size $edges] != 2} {
        problem "cannot read the report of the path from $start_name to [get_full_name $finish]"
        return {}
    }
    set common ""
    foreach pin [dict keys $launch] {
        if {[dict exists $capture $pin]} {
            set common $pin
        }
    }
    set launch_pin [lindex [dict keys $launch] end]
    set capture_pin [lindex [dict keys $capture] end]
    set launch_time [dict get $launch $launch_pin]
    set capture_time [dict get $capture $capture_pin]
    dict set found launch_latency [expr {$launch_time - [dict get $edges launch]}]
    dict set found capture_latency [expr {$capture_time - [dict get $edges capture]}]
    if {$common eq ""} {
        dict set found launch_unshared [dict get $found launch_latency]
        dict set found capture_unshared [dict get $found capture_latency]
    } else {
        dict set found launch_unshared [expr {$launch_time - [dict get $launch $common]}]
        dict set found capture_unshared [expr {$capture_time - [dict get $capture $common]}]
    }
    dict set found launch_clock $launch_time
    return $found
}

# The rest is for setup at the slow corners
if {$side eq "max"} {
    # Worst hundred endpoints
    set chosen {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
        set finish [get_property $end endpoint]
        set name [get_full_name $finish]
        set slack [get_property $end slack]
        if {[dict exists $chosen $name] && [lindex [dict get $chosen $name] 0] <= $slack} continue
        dict set chosen $name [list $slack $name [get_property $end startpoint] $finish [lindex [classes_of $end] 0]]
    }
    set chosen [lrange [lsort -real -index 0 [dict values $chosen]] 0 99]
    if {[llength $chosen] < 100} {
        problem "fewer than 100 setup endpoints"
    }

    # Logic depth and Vt of the cells after the launching pin, from the path's points.
    # Each search frees the path ends of the one before, so a path is read at once.
    set rank 0
    foreach entry $chosen {
        lassign $entry slack name start finish class
        set from [expr {[$start is_top_level_port] ? "-from" : "-through"}]
        set end [lindex [find_timing_paths -path_delay max $from $start -to $finish -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        if {$end eq "" || abs([get_property $end slack] - $slack) > 0.01} {
            problem "cannot find the worst path to $name again"
            continue
        }
        set depth 0
        set buffers 0
        set vt {R 0 L 0 SL 0 other 0}
        set previous ""
        set launching [expr {[$start is_top_level_port] ? "" : [$start instance]}]
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set instance [expr {[$pin is_top_level_port] ? "" : [$pin instance]}]
            if {$instance ne "" && $instance eq $previous && $instance ne $launching} {
                incr depth
                set master [get_property $instance ref_name]
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    incr buffers
                }
                if {![regexp {_(R|L|SL)$} $master -> flavour]} {
                    set flavour other
                }
                dict incr vt $flavour
            }
            set previous $instance
        }
        if {[dict get $vt other]} {
            problem "a cell of no known Vt on the path to $name"
        }
        set clocks [clock_paths $start $finish]
        if {![dict size $clocks]} continue
        if {abs([dict get $clocks slack] - $slack) > 0.01} {
            problem "the report of the path to $name gives [dict get $clocks slack] ps, the path end $slack ps"
        }
        # A port's clock paths lead to the reference pin of its external delay, and the timer
        # gives them no pessimism credit, so only register paths get the unshared latency.
        set launch [dict get $clocks launch_unshared]
        set capture [dict get $clocks capture_unshared]
        if {[$start is_top_level_port] || [$finish is_top_level_port]} {
            lassign {n/a n/a} launch capture
        }
        row path $mode $corner [incr rank] $slack [get_full_name $start] $name $class $depth $buffers \
            [dict get $vt R] [dict get $vt L] [dict get $vt SL] $launch $capture [dict get $clocks crpr]
    }

    # Port paths of the two streams' handshakes and of the estimates.
    # Inside the block an input path runs from its pin, and an output path from its register's clock pin.
    foreach port [get_ports {est_ready rpt_valid est_valid est_last est_data[*]}] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        set end [lindex [find_timing_paths -path_delay max $through $port -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        if {$end eq ""} {
            problem "no setup path at the port $name"
            continue
        }
        set slack [get_property $end slack]
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set clocks [clock_paths $start $finish]
        if {![dict size $clocks]} continue
        if {$direction eq "input"} {
            set inside [expr {[dict get $clocks arrival] - [dict get $clocks start]}]
            set latency [dict get $clocks capture_latency]
        } else {
            set inside [expr {[dict get $clocks arrival] - [dict get $clocks launch_clock]}]
            set latency [dict get $clocks launch_latency]
        }
        row port $mode $corner $name $direction $slack [get_full_name $start] [get_full_name $finish] $inside $latency
    }
    if {[llength [get_ports {est_ready rpt_valid est_valid est_last est_data[*]}]] != 132} {
        problem "the stream ports est_ready, rpt_valid, est_valid, est_last and est_data\[127:0\] are not all in the layout"
    }
}

row end $mode $corner [llength $failures]
close $rows
if {[llength $failures]} {
    exit 1
}
puts "path_classes PASS"
