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
figure                       run 4, old   run 6        note
                             outline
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


Worst paths of run 6
--------------------

From scripts/timing_paths.tcl on run 6's final layout and extraction, one
session a corner. Its worst setup and hold equal the sign-off's to 0.1 ps in
every mode and corner. The next four endpoints at SS start at rpt_ready, 9 to
10 ps behind the lane path, and that input spends its 550 ps budget before it
enters the block.

Five worst setup endpoints, func mode at SS:

====  ==========  ================================================  ====================================================  =======================
rank  slack (ps)  start point                                       end point                                             units crossed
====  ==========  ================================================  ====================================================  =======================
1     32.1        ``u_mac_array.gen_lane[1].u_lane.op_y_im[2]/QN``  ``u_mac_array.gen_lane[1].u_lane.part_low[2][22]/D``  u_mac_array.gen_lane[1]
2     41.0        ``rpt_ready``                                     ``u_report_seq.head_data[7]/D``                       u_report_seq
3     41.4        ``rpt_ready``                                     ``u_report_seq.head_data[17]/D``                      u_report_seq
4     42.0        ``rpt_ready``                                     ``u_report_seq.spare_valid/D``                        u_report_seq
5     42.2        ``rpt_ready``                                     ``u_report_seq.head_data[1]/D``                       u_report_seq
====  ==========  ================================================  ====================================================  =======================

In func mode at SS the worst path runs from ``u_mac_array.gen_lane[1].u_lane.op_y_im[2]/QN`` to ``u_mac_array.gen_lane[1].u_lane.part_low[2][22]/D`` with 32.1 ps of slack, and it is limited by logic depth (24 cells). Of the 1000.0 ps period it spends 63.9 ps of clock-to-output, 24 cells (4 of them buffers) with 817.5 ps, 5.8 ps of wire, 59.5 ps of clock skew against the path and 21.2 ps of setup and uncertainty. The path is the first stage of a lane's
multiplier, from an operand register to the low partial product, so it is the
array's own logic depth and not a wire across the lanes.

Worst hold path by mode and corner:

=====  ======  ==========  ============================  ====================================================  ========================================
mode   corner  slack (ps)  start point                   end point                                             units crossed
=====  ======  ==========  ============================  ====================================================  ========================================
func   FF      10.2        ``u_capture.a_data[75]/QN``   ``u_chan_buf.gen_bank[2].u_sram.u_macro/wd_in[75]``   u_capture, u_chan_buf.gen_bank[2].u_sram
func   SS      32.6        ``u_capture.a_data[107]/QN``  ``u_chan_buf.gen_bank[1].u_sram.u_macro/wd_in[107]``  u_capture, u_chan_buf.gen_bank[1].u_sram
func   TT      20.2        ``u_capture.a_data[107]/QN``  ``u_chan_buf.gen_bank[1].u_sram.u_macro/wd_in[107]``  u_capture, u_chan_buf.gen_bank[1].u_sram
shift  FF      10.2        ``u_capture.a_data[75]/QN``   ``u_chan_buf.gen_bank[2].u_sram.u_macro/wd_in[75]``   u_capture, u_chan_buf.gen_bank[2].u_sram
shift  SS      32.6        ``u_capture.a_data[107]/QN``  ``u_chan_buf.gen_bank[1].u_sram.u_macro/wd_in[107]``  u_capture, u_chan_buf.gen_bank[1].u_sram
shift  TT      20.2        ``u_capture.a_data[107]/QN``  ``u_chan_buf.gen_bank[1].u_sram.u_macro/wd_in[107]``  u_capture, u_chan_buf.gen_bank[1].u_sram
=====  ======  ==========  ============================  ====================================================  ========================================

The two paths that the architecture fixes, at SS (the SRAM's timing is a
typical view with a 10% derate, so the read slack is an estimate):

Coefficient read to each lane's operand registers, and each lane's accumulate loop:

====  ======  ====  =========  ====================================================  ================================================  =========  ===============================================
mode  corner  lane  read (ps)  SRAM pin                                              operand register                                  loop (ps)  accumulator
====  ======  ====  =========  ====================================================  ================================================  =========  ===============================================
func  SS      0     248.8      ``u_coef_buf.gen_set[1].u_wide.u_macro/rd_out[9]``    ``u_mac_array.gen_lane[0].u_lane.op_x_re[14]/D``  137.3      ``u_mac_array.gen_lane[0].u_lane.acc_re[34]/D``
func  SS      1     284.9      ``u_coef_buf.gen_set[0].u_wide.u_macro/rd_out[109]``  ``u_mac_array.gen_lane[1].u_lane.op_x_re[9]/D``   187.8      ``u_mac_array.gen_lane[1].u_lane.acc_im[33]/D``
func  SS      2     229.2      ``u_coef_buf.gen_set[0].u_wide.u_macro/rd_out[59]``   ``u_mac_array.gen_lane[2].u_lane.op_x_im[9]/D``   120.2      ``u_mac_array.gen_lane[2].u_lane.acc_re[34]/D``
func  SS      3     217.2      ``u_coef_buf.gen_set[1].u_wide.u_macro/rd_out[69]``   ``u_mac_array.gen_lane[3].u_lane.op_x_re[9]/D``   100.9      ``u_mac_array.gen_lane[3].u_lane.acc_im[34]/D``
====  ======  ====  =========  ====================================================  ================================================  =========  ===============================================
