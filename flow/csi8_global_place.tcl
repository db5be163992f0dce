# The unit regions of flow/csi8_floorplan.tcl guide global placement only. Inside them the placer
# keeps every other cell out, so the channel word's select logic and the operand fan-out could not
# reach the lanes' span, and the lanes were packed to the target density. With the regions gone, an
# incremental placement from the lanes' places lets those cells in and the lanes spread a little,
# with their order kept. Repair buffers and legalizing are then free to use any row.
# The quantizer's region stays through that step, so that the lanes at the east end keep out of the
# room under PROJ, and goes after it.
foreach region [[ord::get_db_block] getRegions] {
    if {[$region getName] ne "quantizer"} {
        odb::dbRegion_destroy $region
    }
}
global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}
estimate_parasitics -placement

source flow/global_place_report.tcl
