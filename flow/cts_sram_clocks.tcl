# SRAM clock gates off the tree
# The tree builder would put the 15 SRAM clocks on a tree of their own, which clocks them well
# before the registers and costs hold buffers on every SRAM input. We take the clock inputs of the
# SRAMs' own clock gates off clk_core here and hang them on the register tree once it stands.
set block [ord::get_db_block]
set ::csi_sram_gate_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "SRAM [$inst getName] has no clock gate of its own"
    }
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_core"} {
        error "the clock gate of SRAM [$inst getName] is not clocked by clk_core"
    }
    $pin disconnect
    lappend ::csi_sram_gate_pins $pin
}
puts "cts: [llength $::csi_sram_gate_pins] SRAM clock gates taken off clk_core"
