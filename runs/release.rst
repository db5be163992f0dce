Release 1.0
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8
SIGNOFF_JOBS=8`` from a clean checkout of commit e1037a9 with an empty build
folder. It built the base from the RTL to GDS, signed it off, ran its own
checks and built and checked its views, then cut the reduced revision from that
fresh base database and did the same for it. It took about 62 minutes, the two
sign-off runs about 20 minutes each.

Verdicts
--------

::

    SIGNOFF PASS csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == make signoff: 23 parts, failed: check-views-reduced

The one failed part was our own view check on the reduced revision, and the
fault was in the check, not the views::

    signoff run FAIL build/signoff/csi_reduced/report.json judged the DEF c0fe900eaf0d,
    the views come from 9e3d45ea0665

The check took the first DEF that the sign-off report lists, and a revision's
report also lists the base's DEF, the start of its frozen table. It now takes
the DEF of the layout that the views come from. Run again on the release build
(``make check-views-reduced``), it passed all 49 items, with the sign-off run
of the revision's DEF 9e3d45ea0665. The release was not run again as a whole
after this fix.

Both runs compared their figures with runs/signoff.csv (record passed). The
base's rows there come from its sixth sign-off run, with the exception counts
renewed after the shift-mode fix; the revision's rows come from a run of its
timing, placement, routing, power, bench and frozen groups on the same layout
with ``--record``, because ``--release`` cannot write the record.

========================== ======= ========================================
own check                  result  note
========================== ======= ========================================
check-floorplan            PASS    reduced_margin included
check-util (base)          PASS    56.8% in the reduced outline, SLVT 10.4%
check-clock-tree (both)    PASS
check-scan (both)          PASS    17 chains shifted in the simulator
check-reset (both)         PASS    synthesized and final netlists
check-views (base)         PASS    LEF, Liberty at SS/TT/FF, shipped SDC
check-views (reduced)      FAIL    a fault of the check; PASS after its fix
check-revision             PASS    SRAMs, die, margin, north pins, utilization
check-revision-bad         PASS    7 planted faults and 2 broken inputs caught
equivalence-revision       PASS    57,825 points, scan_en and scan_mode free
equivalence-revision-bad   PASS    two swapped scan inputs caught
========================== ======= ========================================

Figures
-------

============================ ============== ==============
figure                       csi            csi_reduced
============================ ============== ==============
die (um)                     333.288 x 133  333.288 x 125.02
setup slack, func SS         +32.1 ps       +32.1 ps
setup slack, shift SS        +5.36 ns       +5.32 ns
hold slack, worst (FF)       +10.2 ps       +10.3 ps
port skew, clk_core SS       12.8 ps        12.7 ps
IR drop VDD / VSS            1.02 / 0.82%   1.02 / 0.82%
power (workload, TT)         114.0 mW       114.0 mW
cells added / resized /      --             0 / 0 / 0
moved
nets routed again            --             305
mutants, lines, branches     90%, 98.6%,    the same
                             97.9%
============================ ============== ==============

The reduced stage found nothing above the reduced core top but the strip's
placement blockage, moved the 111 north pins down by 7.98 um and routed 206
nets again (305 by the sign-off's count of changed wiring). Timing was met
before repair, so no cell was added or resized, and [frozen] kept ports, logic,
pin order and the clock tree.

An earlier release run of commit 1bb9c24 failed the base's crossings check
(``fail other/rst_core_n: ... matches no crossing``): with the resets held
inactive in shift mode, the shift-mode reset entry had nothing left to cover.
The entry was removed (commit e1037a9) and the run was started again; its log
was not kept.

Worst paths of the reduced revision
-----------------------------------

From scripts/timing_paths.tcl on the release's extraction of the revision. The
base's tables are in runs/base_relayout.rst; the release rebuilt the same base
layout, and its tables equal those to 0.1 ps.

Five worst setup endpoints, func mode at SS:

====  ==========  ================================================  ====================================================  =======================
rank  slack (ps)  start point                                       end point                                             units crossed
====  ==========  ================================================  ====================================================  =======================
1     32.1        ``u_mac_array.gen_lane[1].u_lane.op_y_im[2]/QN``  ``u_mac_array.gen_lane[1].u_lane.part_low[2][22]/D``  u_mac_array.gen_lane[1]
2     40.9        ``rpt_ready``                                     ``u_report_seq.head_data[7]/D``                       u_report_seq
3     41.2        ``rpt_ready``                                     ``u_report_seq.head_data[17]/D``                      u_report_seq
4     41.8        ``rpt_ready``                                     ``u_report_seq.spare_valid/D``                        u_report_seq
5     42.1        ``rpt_ready``                                     ``u_report_seq.head_data[1]/D``                       u_report_seq
====  ==========  ================================================  ====================================================  =======================

In func mode at SS the worst path runs from ``u_mac_array.gen_lane[1].u_lane.op_y_im[2]/QN`` to ``u_mac_array.gen_lane[1].u_lane.part_low[2][22]/D`` with 32.1 ps of slack, and it is limited by logic depth (24 cells). Of the 1000.0 ps period it spends 63.9 ps of clock-to-output, 24 cells (4 of them buffers) with 817.5 ps, 5.8 ps of wire, 59.5 ps of clock skew against the path and 21.2 ps of setup and uncertainty.

Worst hold path by mode and corner:

=====  ======  ==========  ============================  ====================================================  ========================================
mode   corner  slack (ps)  start point                   end point                                             units crossed
=====  ======  ==========  ============================  ====================================================  ========================================
func   FF      10.3        ``u_capture.a_data[75]/QN``   ``u_chan_buf.gen_bank[2].u_sram.u_macro/wd_in[75]``   u_capture, u_chan_buf.gen_bank[2].u_sram
func   SS      32.6        ``u_capture.a_data[107]/QN``  ``u_chan_buf.gen_bank[1].u_sram.u_macro/wd_in[107]``  u_capture, u_chan_buf.gen_bank[1].u_sram
func   TT      20.2        ``u_capture.a_data[107]/QN``  ``u_chan_buf.gen_bank[1].u_sram.u_macro/wd_in[107]``  u_capture, u_chan_buf.gen_bank[1].u_sram
shift  FF      10.3        ``u_capture.a_data[75]/QN``   ``u_chan_buf.gen_bank[2].u_sram.u_macro/wd_in[75]``   u_capture, u_chan_buf.gen_bank[2].u_sram
shift  SS      32.6        ``u_capture.a_data[107]/QN``  ``u_chan_buf.gen_bank[1].u_sram.u_macro/wd_in[107]``  u_capture, u_chan_buf.gen_bank[1].u_sram
shift  TT      20.2        ``u_capture.a_data[107]/QN``  ``u_chan_buf.gen_bank[1].u_sram.u_macro/wd_in[107]``  u_capture, u_chan_buf.gen_bank[1].u_sram
=====  ======  ==========  ============================  ====================================================  ========================================

The two paths that the architecture fixes, at SS (the SRAM read slack is an
estimate, since its view is typical only):

Coefficient read to each lane's operand registers, and each lane's accumulate loop:

====  ======  ====  =========  ====================================================  ================================================  =========  ===============================================
mode  corner  lane  read (ps)  SRAM pin                                              operand register                                  loop (ps)  accumulator
====  ======  ====  =========  ====================================================  ================================================  =========  ===============================================
func  SS      0     251.3      ``u_coef_buf.gen_set[1].u_wide.u_macro/rd_out[9]``    ``u_mac_array.gen_lane[0].u_lane.op_x_re[14]/D``  137.3      ``u_mac_array.gen_lane[0].u_lane.acc_re[34]/D``
func  SS      1     286.0      ``u_coef_buf.gen_set[0].u_wide.u_macro/rd_out[109]``  ``u_mac_array.gen_lane[1].u_lane.op_x_re[9]/D``   187.8      ``u_mac_array.gen_lane[1].u_lane.acc_im[33]/D``
func  SS      2     228.8      ``u_coef_buf.gen_set[0].u_wide.u_macro/rd_out[59]``   ``u_mac_array.gen_lane[2].u_lane.op_x_im[9]/D``   120.2      ``u_mac_array.gen_lane[2].u_lane.acc_re[34]/D``
func  SS      3     217.0      ``u_coef_buf.gen_set[1].u_wide.u_macro/rd_out[69]``   ``u_mac_array.gen_lane[3].u_lane.op_x_re[9]/D``   100.9      ``u_mac_array.gen_lane[3].u_lane.acc_im[34]/D``
====  ======  ====  =========  ====================================================  ================================================  =========  ===============================================

Not checked
-----------

The DRC deck ran on 96 of each die's 476 windows, as the sign-off command
samples it, and the markers of the 16 rules that stock blocks break too were
not judged. LVS traced metal and vias to the cells' pins, since the kit has no
device-level deck, and the SRAMs are black boxes taken as their LEF pins.
