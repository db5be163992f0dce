# Shipped constraints of one mode ($VIEWS_MODE: func, func_fast or shift), written with the clock tree built
source [file dirname [info script]]/views_kit.tcl
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)

# All three corners are loaded, so that the port budgets' reference pins lie near the mean clock
# arrival at every corner and not at one only.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(VIEWS_DB)
foreach corner $corners {
    read_spef -corner $corner $views/csi_top_$corner.spef
}

# Constraints with propagated clocks
set ::clock_tree_built 1
source constraints/csi_$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# The written file holds plain commands: the port budgets' reference pins in place of the helper
# that found them.
set written $views/work/csi_top_$mode.written.sdc
write_sdc -digits 6 $written
set handle [open $written]
set text [read $handle]
close $handle
# The driving cell is named without its library, which is the first corner's, so that the file
# serves every corner.
set text [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
set commands [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*#}] \n]
foreach pattern {{^\s*source\s} {/opt/} {csi_mode} {_SS_|_TT_|_FF_}} {
    if {[regexp -line ".*$pattern.*" $commands line]} {
        error "the written constraints still hold '$line'"
    }
}
# Title line from the mode's constraint file
set handle [open constraints/csi_$mode.sdc]
set title [string trimleft [gets $handle] "# "]
close $handle
set handle [open $views/csi_top_$mode.sdc w]
puts $handle "# $title, from the routed layout with the clock tree built; times in ps, loads in fF"
puts -nonewline $handle $text
close $handle
