# Rows and taps. The core already ends at the reduced outline's core top; a row above it would put
# taps and cells into the reduced outline's north margin.
set block [ord::get_db_block]
set core_top [ord::microns_to_dbu $::env(CSI_CORE_TOP)]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $core_top} {
        odb::dbRow_destroy $row
    }
}

# Rows stop half a pin channel from the sides of the SRAMs, so the channels hold none, and a
# macro halo above and below. Pieces under 14 um would get no tap, and are dropped.
tapcell \
    -distance $::env(CSI_TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x [expr {$::env(CSI_PIN_CHANNEL) / 2.0}] \
    -halo_width_y $::env(CSI_MACRO_HALO) \
    -row_min_width 14
