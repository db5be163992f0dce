# Power grid of csi_top: M1/M2 rails, M5/M6 straps over the logic, M5 straps over each SRAM on its
# M4 supply pins, and M8/M9 straps, which are the block's supply pins. M7 carries signals only.

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The supply pins are these straps. At a 21.6 um pitch the sign-off drop on VSS was 3.6% at the
# buffer of X1's clock pin, midway between two M8 straps beside the X1 and PROJ pin channel.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east-west, so the M5 straps carry the stacked vias up to M8. At the default
# pitch their V6 cuts break the spacing rule. A stack under a whole 1.6 um M8 strap leaves M6 pads
# 1.6 um tall (the deck allows 640 nm) and M7 pads no wider than their cuts, so seven rows of
# cuts are the most.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
# The same holds for the V8 cuts between M8 and M9
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# The halo keeps the logic grid out of the pin channels, where the M4 pins leave the macros.
set channel_halo [expr {$::env(CSI_PIN_CHANNEL) / 2.0}]
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
    -halo [list $channel_halo $::env(CSI_MACRO_HALO) $channel_halo $::env(CSI_MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
