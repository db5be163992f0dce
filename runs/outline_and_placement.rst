Outline and placement at the real size
======================================

The first placement of the real RTL (65,233 cells after synthesis, LANES = 4)
at the 305.4 x 128 um trial outline reached 59.0% utilization and about 76%
density in every logic region, against the 70% that the floorplan check allows.
The outline had come from the plan's 52,000 cells.

We sized the outline again from that placement's 11,244 um2 of cells (scan
flops, the scan-enable tree and taps included) with 15% for the clock tree,
SRAM-input hold buffers and repair, which gives 12,930 um2. With the SRAMs'
19,112 um2, the reduced outline at 56% needs about 42,200 um2 of core. At
2.5:1 and the 1.08 um core margin that makes the base die 338.85 x 135.54 um,
with an 8.13 um north strip, the SRAM row from 43.4 to 127.4 um and end columns
of 36.7 um. The base then sits at 50.1% with the allowance and the reduced
outline at 56.1%. The outline is fixed for good at RTL freeze.

Placement now ends with repair and legalization (the flow's resize step,
repair_timing for setup after it, and detailed placement).

=========================== =========== ========= ============ ========== =====
run                         outline     WNS at GP WNS repaired WNS legal  TNS
=========================== =========== ========= ============ ========== =====
place1 (trial outline)      305 x 128   -407 ps   +20.8 ps     +35.3 ps   0
place2, repair before legal 339 x 136   -272 ps   +37.1 ps     -102.0 ps  -1.61 ns
place3, legal before repair 339 x 136   -537 ps   +22.7 ps     +38.6 ps   0
=========================== =========== ========= ============ ========== =====

In place2 global placement left about 680 cells over the SRAMs' pin ends,
where the channels have no rows. Repair timed them there, and the final
legalizer moved them up to 114 um into the band. The worst path then ran from
bank 4's rd_out[38] through an AO22x1 driving 24.8 fF at 390 ps of slew into the
lanes' next_word registers (-102 ps). Legalizing at the end of global placement,
before repair, fixed it: the last legalization then moved nothing.

place3 (slow corner, scan flops, clock gates, 5% OCV and 30 ps uncertainty in,
ideal clocks): utilization 44.1% (11,371 um2 over 25,796 um2), densities 54.1%
(band), 53.7% (west), 53.2% (east) and 51.5% (under PROJ), SLVT 6.6% of 73,953
cells, floorplan check passing. The worst setup path after repair is the
quantizer's key (u_quant.square_q to key_value, +38.6 ps through 20 levels with
a full-adder chain). Before repair the worst was the channel-buffer read into
the lanes (-537 ps), which the copied read select of commit 54c5976 addresses.
Hold at placement (-91.8 ps on u_cfg_bridge.held_addr[4]/SI) is left to the
repair after the clock tree.
