# Kit files of the flow for the view scripts, read from the lines NAME: VALUE that the flow's make
# prints into $VIEWS_KIT

set kit {}
set kit_file [open $::env(VIEWS_KIT)]
foreach line [split [read $kit_file] \n] {
    if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
        dict set kit $name $value
    }
}
close $kit_file

# The slow, typical and fast corners of the sign-off, with the SRAMs' one typical view in each
set corner_variables {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}

proc corner_libraries {corner} {
    global kit corner_variables
    set files [concat [dict get $kit [dict get $corner_variables $corner]] [dict get $kit ADDITIONAL_LIBS]]
    if {[llength $files] < 4} {
        error "the flow names no Liberty files for corner $corner"
    }
    return $files
}

# The mode's constraints from the project root without the set_driving_cell lines, also in the files
# that it sources from constraints/
proc source_without_drivers {file} {
    set handle [open $file]
    set lines {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr ::dropped_drivers
            continue
        }
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            set line [list source_without_drivers $inner]
        }
        lappend lines $line
    }
    close $handle
    uplevel #0 [join $lines \n]
}
