# Rows and taps. The reserved strip along the north side gets no rows, so no tap or cell lands there.
set block [ord::get_db_block]
set strip_bottom [ord::microns_to_dbu [expr {$::env(CSI_DIE_HEIGHT) * (1.0 - $::env(CSI_STRIP_PERCENT) / 100.0)}]]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $strip_bottom} {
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
