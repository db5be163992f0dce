# Planted fault: the fast Liberty view written with the slow and fast corners loaded in one session
source flow/views_kit.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set out $::env(FAULT_DIR)

define_corners SS FF
foreach corner {SS FF} {
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(VIEWS_DB)
source $::env(VIEWS_TIMING_HOOK)
foreach corner {SS FF} {
    read_spef -corner $corner $views/csi_top_$corner.spef
}

set ::clock_tree_built 1
source_without_drivers constraints/csi_$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
foreach corner {SS FF} {
    read_spef -corner $corner $views/csi_top_$corner.spef
}
write_timing_model -corner FF -library_name csi_top_${mode}_FF -cell_name csi_top $out/csi_top_${mode}_FF.lib
