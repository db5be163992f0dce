Base laid out again at the new outlines
=======================================

The reduced revision could not be cut from the base signed off at 333.936 x
133.65 um: the strip held the base's whole north margin, so the reduced outline
would have had SRAM tops and its top row at its edge, and the moved north pins
on the end columns' supply straps (RR-1). Its utilization would also have come
to 54.9% (RR-2). We fixed both outlines again from that base's 12,079 um2 of
cells and taps (doc/specification.rst, Outlines) and let the core, the SRAMs,
the rows and the grid end at the reduced outline's core top, 123.94 um.

============================ ================== ==================
outline                      before             now
============================ ================== ==================
base die (um)                333.936 x 133.65   333.288 x 133.0
reduced die (um)             333.936 x 125.63   333.288 x 125.02
core top, both (um)          132.57 (rows to    123.93
                             125.55)
north margin, reduced (um)   none               1.09
============================ ================== ==================

Sign-off run 5 (commit a1b0331)
-------------------------------

The first layout at the new outline routed with flow slack +28 ps and no router
markers, and the floorplan check passed with its new reduced_margin item. The
whole sign-off failed on one item::

    fail drop/VSS: 25.566 % (at most 3), 179 mV at _113739_ (251.775, 38.88)

The cell sits in the last row under CF1. The SRAM grid's halo starts 1.0 um
under the macros, and the logic grid's M5 straps end on their last via below
it. With the SRAMs now 1.03 um above that row, its top VSS rail (38.88 um) lay
inside the halo's reach, got no via anywhere under the SRAM row, and was fed
only along the thin M1 and M2 rails from the end columns. Rows now stop a halo
and one row under the SRAMs (flow/tapcell.tcl), so the last rail under them
always meets a strap.

Sign-off run 6 (commit 301367e)
-------------------------------

``SIGNOFF PASS csi: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, with runs/signoff.csv written. The project's own
checks passed on the same layout (check-floorplan, check-util, check-scan,
check-reset, check-clock-tree).

============================ ============ ============ =========================
figure                       run 4        run 6        note
                             (old outline)
============================ ============ ============ =========================
setup slack, func, SS        +33.4 ps     +32.1 ps     shift mode +5.36 ns
hold slack, worst            +13.5 ps     +10.2 ps     FF, an SRAM write-data pin
IR drop VDD / VSS            0.85 / 0.81% 1.02 / 0.82% at the 256x32 SRAMs
power (workload, TT)         113.0 mW     114.0 mW
port skew, clk_core SS       7.8 ps       12.8 ps      limit 50
clock-pin slew (TT)          27.4 ps      27.7 ps      limit 60
cell area (sign-off)         11,994 um2   12,162 um2   cells, taps aside
utilization, reduced outline 54.9%        56.8%        own script, taps counted
utilization, base outline    48.9%        50.6%        own script, taps counted
SLVT                         6.7%         10.4%        own script
============================ ============ ============ =========================

The cell area came out 1.4% over the area that the outline was fixed from,
because placement and repair land differently at the smaller core (the first
layout at this outline had 11,995 um2, like run 4). The reduced outline is
therefore at 56.8%. We count the specification's 56% as a floor for die cost,
and the floorplan check bounds each logic region's density for routing, so
the figure meets its target. The worst hold path is now an SRAM write-data
input at FF, 0.2 ps over the 10 ps uncertainty, since the hold margin of the
flow is taken at the SRAM pin's own 50 ps requirement.
