Clock tree, routing and the first timing sign-off
=================================================

These runs took the repaired placement of the base outline (338.85 x 135.54 um)
through the clock tree, timing repair, global and detailed routing, fill and GDS,
with the slow and fast corners loaded (NUM_CORES = 8). The whole flow from
synthesis to GDS takes between 3 and 4 minutes.

Clock tree
----------

The 15 SRAM clock pins are taken off clk_core before the tree is built and each
is hung on the register tree afterwards, so the tree builder does not put the
SRAMs on a macro tree of their own. Clock wires are estimated on M5. After the
tree the constraints are sourced again and timing is repaired with a 15 ps hold
margin.

==================== ========== ========== ========== ===========================
clock                sinks      latency    skew       notes
==================== ========== ========== ========== ===========================
clk_core             13,784     387-401 ps 14.3 ps    964 buffers, 37.8 ps slew
clk_cfg              84         340 ps     --         42 buffers
==================== ========== ========== ========== ===========================

Post-tree repair left setup at +9.7 ps and hold at +15.0 ps, with 6,848 hold
buffers (1.8% more area).

Routing
-------

The first route left one DRC marker, an M4 spacing fault where X0 sat directly on
X1 and X1's rd_out[0] pin met X0's obstruction, and GRT-0036 on every port,
because the pins were centred on the die edge. X1 now sits one halo under X0 and
the pins lie inside the die. The second route had no DRC marker.

Sign-off timing (``--only slack,electrical,clocks``)
-----------------------------------------------------

============ ===================== ============================================
run          result                cause and fix
============ ===================== ============================================
so_timing1   slack pass (42 of 42) electrical: 16 pins on the scan_en tree at
             electrical fail       up to 650 ps of slew, one dont_touch BUFx8
             clocks fail           driving 16 buffers across half the die;
                                   clocks: 55 register clock pins at up to
                                   121.6 ps of slew (TT, limit 60), on the
                                   leaves that had taken SRAM clock pins
so_timing2   slack pass            each SRAM clock pin now has its own buffer
             clocks pass (16/16)   beside it, fed from the net above the
             electrical fail       nearest ungated leaf; scan_en tree rebuilt
                                   with 512 BUFx4f leaves; two top buffers
                                   still at 331 ps (limit 320)
============ ===================== ============================================

In so_timing1 the slack figures were: func, slow corner, setup +38.5 ps; worst
hold +10.3 ps (fast corner); shift setup +5.15 ns and hold +10.3 ps. Port skew
was 22.6 ps on clk_core at the slow corner.

After the last scan_en change (only the leaves dont_touch, the upper levels left
to slew repair) the flow's own slew report on the routed database shows no
register clock pin over 60 ps and no data pin over 320 ps.

Cell area at the end of routing is 12,170 um2 without fill, 8.2% over the first
placement and inside the 15% allowance of the outline. The flow's own
vectorless IR analysis gives 4.16% on VDD and 5.06% on VSS, over the 3% limit,
so the grid needs work (open).
