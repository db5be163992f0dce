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
# macro halo and one row under them. The grid's straps stop at the halo and end on their last via
# below it, so a row that reached into the halo's last row would leave its top rail without a via
# along the whole SRAM row (a VSS drop of 25.6% under CF1 in the first layout at this outline).
# Pieces under 14 um would get no tap, and are dropped.
tapcell \
    -distance $::env(CSI_TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x [expr {$::env(CSI_PIN_CHANNEL) / 2.0}] \
    -halo_width_y [expr {$::env(CSI_MACRO_HALO) + 0.27}] \
    -row_min_width 14
