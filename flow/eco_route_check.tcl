# Checks of the patched layout, read afresh from its DEF
set work $::env(ECO_WORK_DIR)
set summary [open $work/check_summary.txt w]

proc note {line} {
    puts "eco_route_check: $line"
    puts $::summary $line
    flush $::summary
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DEF_OUT)
set block [ord::get_db_block]
note "layout $::env(ECO_DEF_OUT)"

# Design rules
drt::check_drc -output_file $work/check_drc.rpt
set stream [open $work/check_drc.rpt]
set text [read $stream]
close $stream
set violations [regexp -all -line {^violation type:} $text]
if {[string trim $text] ne "" && $violations == 0} {
    note "FAIL unread report $work/check_drc.rpt"
    exit 1
}
note "design rule violations: $violations"

# Wiring: opens, dead ends and rings by metal alone
source $::env(ECO_ROUTE_WIRING_HOOK)
note "wiring faults: $wiring_faults"

# Every changed net with two or more pins has wiring
set changed {}
set stream [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $stream] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words]} {
        lappend changed [lindex $words 0]
    }
}
close $stream
set stream [open $::env(ECO_TAPS)]
foreach line [split [read $stream] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words]} {
        lappend changed [lindex $words 0]
    }
}
close $stream
set open_nets {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        note "FAIL changed net $name is not in the patched layout"
        exit 1
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
}
note "changed nets: [llength $changed], without wiring: [llength $open_nets]"

if {$violations > 0 || $wiring_faults > 0 || [llength $open_nets] > 0} {
    note "FAIL"
    exit 1
}
note "PASS"
close $summary
