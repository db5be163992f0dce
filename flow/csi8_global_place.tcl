# The unit regions of flow/csi8_floorplan.tcl guide global placement only. Inside them the placer
# keeps every other cell out, so the channel word's select logic and the operand fan-out could not
# reach the lanes' span, and the lanes were packed to the target density. With the regions gone, an
# incremental placement from the lanes' places lets those cells in and the lanes spread a little,
# with their order kept. Repair buffers and legalizing are then free to use any row.
# The quantizer's region stays through that step, so that the lanes at the east end keep out of the
# room under PROJ, and goes after it.
set block [ord::get_db_block]
set lane_top 0
foreach region [$block getRegions] {
    if {[string match lane* [$region getName]]} {
        foreach box [$region getBoundaries] {
            set lane_top [expr {max($lane_top, [$box yMax])}]
        }
    }
    if {[$region getName] ne "quantizer"} {
        odb::dbRegion_destroy $region
    }
}
global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Lanes back into the south band
# East of PROJ the band has no SRAM over it, and the east lane drifted a few rows up into the east
# column there, towards the delay selector that gathers its energy. Lane cells above the slots' top
# go down to the band's top row at the same x, and legalizing places them from there.
set lowered 0
foreach inst [$block getInsts] {
    if {![regexp {^u_mac_array\.gen_lane\\?\[[0-7]\\?\]\.} [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $lane_top} continue
    $inst setLocation [$box xMin] [expr {$lane_top - [$box dy]}]
    incr lowered
}
puts "lane cells moved down into the south band: $lowered"
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}
estimate_parasitics -placement

source flow/global_place_report.tcl
