# Liberty timing view of one functional mode ($VIEWS_MODE: func or func_fast) at one corner ($VIEWS_CORNER)
source [file dirname [info script]]/views_kit.tcl
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# One corner a session. With the slow and fast corners loaded together, the fast model took the slow
# corner's least clock periods.
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
source $::env(VIEWS_TIMING_HOOK)
read_spef $views/csi_top_$corner.spef

# The mode's constraints without the drivers at the inputs, since the top drives the pins itself.
# A model writer may count the clock port's driving cell into every arc.
set ::clock_tree_built 1
set ::dropped_drivers 0
source_without_drivers constraints/csi_$mode.sdc
if {!$::dropped_drivers} {
    error "no set_driving_cell line found in the constraints of mode $mode"
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# The parasitics again, since loads set after the first reading are not seen until then
read_spef $views/csi_top_$corner.spef

write_timing_model -library_name csi_top_${mode}_$corner -cell_name csi_top $views/csi_top_${mode}_$corner.lib
