# SRAM clock pins off the tree
# The tree builder would put the 15 SRAMs on a macro tree of their own, which clocks them well
# before the registers and costs hold buffers on every SRAM input. We take their clock pins off
# clk_core here and hang them on the register tree once it stands.
set block [ord::get_db_block]
set ::csi_sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_core"} {
        error "SRAM [$inst getName] is not clocked by clk_core"
    }
    $pin disconnect
    lappend ::csi_sram_clock_pins $pin
}
puts "cts: [llength $::csi_sram_clock_pins] SRAM clock pins taken off clk_core"
