csi8: first full pass
=====================

The first full pass of csi8 took trial 8 of runs/csi8_floorplan.rst (the flow
of commit 017db75, at the fixed outline of 338.256 x 135.54 um) through
routing, fill and the GDS merge, then ran the whole sign-off and our own checks
on it. The layout was built in build/csi8_t8 and moved to build/csi8 before
the sign-off run, unchanged. An earlier whole run on trial 7 is at the end.

Layout
------

Global routing left 503 gcell edges over their adjusted capacity by 531
tracks, all with free tracks. Of the 546 gcells in the congestion report, 480
are horizontal edges at x 30 to 60 um above the band: the east edge of the west
column and the top of channel bank 0, where capture's write word runs east
along the SRAM row to the ten banks. Only 31 lie at the top of the band under
the row, where trial 6's peak was, and 20 in the rest of the band. A clean clone of
commit 0ba2a15 rebuilt this layout with ``make csi8-gds`` to the same final
DEF (SHA-1 eb669f276d38). Routing left
no violation in the router's DRC report, and the flow's own timing at the
finish stage was +11.5 ps setup with no negative slack. The picture is
doc/layout_csi8.png (``make csi8-pictures``).

Sign-off
--------

``signoff run signoff/csi8.toml -j 8 --record``, 08:05 to 08:27 at 8
threads. Memory in use (free -m, sampled every 10 s) peaked at 33.4 GB of
47 GB.

::

    PASS  size         2 of 2 items passed        note: the design has 76214 of the 160000 cells planned
    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS csi8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote csi8's rows of runs/signoff.csv, which later runs are compared
with. This is not a release run: the outline is not yet in the locked limits,
and the hand-off views were not built.

================================== ============== =====================================
figure                             limit          csi8, first full pass
================================== ============== =====================================
setup, clk_core at SS              0              +16.4 ps (u_quant.sector_big[2] to
                                                  u_quant.key_near)
setup at TT / FF                   0              +149.0 / +210.3 ps (rpt_ready to the
                                                  report head)
hold, worst mode and corner        0              +3.8 ps (FF, a scan path into lane 2)
clock skew, latency at SS          --             41.9 ps, 384.8 ps mean
port skew, worst                   50 ps (func)   13.5 ps
clock-pin slew (TT)                60 ps          26.8 ps
report latency, worst report       7,500 cycles   7,234 cycles
lanes                              at least 8     8
power at the workload, TT          none set       82.17 mW (estimate; SRAMs 48.46 mW)
static IR drop                     3%             0.58% VDD, 0.53% VSS (estimate)
mutants, all / control             85% / 70%      90% (27 of 30) / 95% (19 of 20)
coverage, lines / branches         90%            98.5% / 97.7%
cells, synthesized                 160,000 x 1.5  76,479 (the sign-off's count)
cell area, placed                  --             14,587 um2
DRC, LVS                           clean          pass, pass
================================== ============== =====================================

The setup figure is a deep path inside the quantizer's key search, and the
lanes' partial products are close behind it. The rtl check rests 2,068 of
49,667 compare points on 20,000 random cycles (capture's cross terms), as for
csi.

Worst paths at sign-off
-----------------------

scripts/timing_paths.tcl on the final DEF with the sign-off run's SS
extraction, functional mode (``CSI_PACKAGE`` names the copy's csi_pkg):

=====  ==========  =====================================  ==========================================
rank   slack (ps)  start point                            end point
=====  ==========  =====================================  ==========================================
1      16.4        u_quant.sector_big[2]/QN               u_quant.key_near/D
2      21.7        gen_lane[5].op_y_re[9]/QN              gen_lane[5].part_high[0][22]/D
3      24.0        gen_lane[3].op_x_re[0]/QN              gen_lane[3].part_low[0][21]/D
4      24.6        gen_lane[4].s1_project/QN              gen_lane[4].s2_re[32]/D
5      24.9        u_quant.sector_big[3]/QN               u_quant.key_wide/D
=====  ==========  =====================================  ==========================================

The worst is limited by logic depth: of the 1,000 ps it spends 73.9 ps of
clock-to-output, 838.0 ps in 29 cells (5 of them buffers), 2.7 ps of wire,
56.8 ps of clock skew against the path and 12.2 ps of setup and uncertainty.
The coefficient read into each lane's operands keeps 232.6 ps (lane 0, the
farthest) to 447.2 ps (lane 5) of slack, so the farthest lane uses 767 ps of
its cycle against the plan's 640 ps, and each lane's accumulate loop keeps
123.9 to 195.7 ps.

Function at 8 lanes
-------------------

The bench ran in full on csi8's copy of the RTL (with ECO 2's busy run), and on
the synthesized and final netlists from three random starts and from all ones.
Every run ended ``BENCH PASS``:

::

    run/case=workload, configs, framing, reconfig, scale,portsum       BENCH PASS
    run/test=stall, backpressure (seed 7), reset_traffic (2),
        reset_phase (3), reset_bridge (4), commit_reset (5), busy (6)  BENCH PASS
    FIGURE lanes 8
    FIGURE report_latency_cycles 7234
    goals: bench_report_latency_cycles 7234 (at most 7500), bench_lanes 8 (at least 8)

Only the workload run prints the latency, and its worst report took 7,234
cycles from the last beat to the last report word, 266 under the bound and 16
under the plan's estimate of 7,250 to 7,300. The same workload on the 4-lane
RTL built at LANES = 8 without ECO 2 (``make lanes8``) gives the same 7,234.
csi8's mutant draw and coverage are in the table above; its four survivors,
three of them caught by ``make csi8-unit``, are listed in signoff/pending.

Energy per report
-----------------

The workload run sends five rank-4, 32-port, 38-unit reports with est_valid
held high. Its energy, from the power check's figures, set beside the 4-lane
block's release 3.1 run (csi, 1.0 GHz):

================================ ============== ==============
figure                           csi (4 lanes)  csi8 (8 lanes)
================================ ============== ==============
power at the workload            70.47 mW       82.17 mW
of it the SRAMs (stated powers)  48.13 mW       48.46 mW
workload run                     73,446 ns      38,425 ns
energy of the run                5,175 nJ       3,157 nJ
energy per report                1,035 nJ       631 nJ
energy per report, logic alone   328 nJ         259 nJ
================================ ============== ==============

csi8 draws 17% more power but finishes the run in 52% of the time, so a report
costs 39% less energy. Most of the saving is the SRAMs' stated power, which
the sign-off counts per unit of time, so it rests on estimates. The logic alone
saves 21% per report, because the array's control, the capture and the report
path do the same work in half the cycles. No power limit is set for csi8.

Own checks
----------

``make csi8-own-checks`` on the final layout, all passed:

::

    ok   lane_plan   lanes 0 to 7 west to east at median x 85.6 110.4 140.6 172.5 219.8 247.6
                     279.3 308.5 um, every register under the row at 50.4 um, middle -1.1 um
                     from the centre of C5 to X0/X1 (within 24 um)
    ok   scan_chains 17 chains of 984 985 985 985 985 984 985 985 985 985 984 985 985 985 985
                     985 80 flops, one clock each, none ending on a synchronizer stage;
                     131 spare flops outside them
    floorplan check: PASS
    utilization_pct 57.1 in the outline, target at least 56 ok (14680 um2 of cells and taps over 25716 um2)
    slvt_pct 7.3 limit 32 ok (7233 of 98637 cells)
    density_south_band_pct 63.4, west_column 56.8, east_column 62.3, under_projection 66.8, limit 70
    spare_groups 131 groups, 192.9 um2, 1.32%, largest distance to a group 12.7 um
    clock_skew_ps clk_core slow 55.5 (own script, latency 413.1 to 468.6 ps), fast 35.9
    SRAM clock gates 1.8 to 2.1 um from their SRAMs, 9.2 um for the narrow set 0
    scan_shift 17 chains PASS
    reset_sim csi_top.v PASS, reset_sim 6_final.odb PASS

The floorplan check also holds outline, aspect ratio, macro pairs,
orientation and legality, pin channels, pin sides, the north margin, routing
layers, supplies and the scan enable tree. The utilization of the final layout
is 57.1%, over the 56% of the trial that fixed the outline, because the repair
on the global routes and after routing added 313 um2 of cells after the tree
(14,367 to 14,680 um2, taps counted, fill and decap aside).

The 3.1 layouts
---------------

A clean clone of commit fd2982f, which holds every change of this work to the
Makefile and the shared scripts, rebuilt the 3.1 base to GDS, extracted it
with ``signoff run signoff/csi.toml --only parasitics``, cut the reduced
revision and applied ECO 2 to both. The four final DEFs equal those of the 3.1
release (SHA-1): base 476ebf1da43f, reduced 1085c44d1070, ECO 2 on the base
2e17b592f425, ECO 2 on the reduced 427fe3749161. Commits after fd2982f add
csi8's files, the final-layout floorplan target and the CI arrangement, none
of which the 3.1 layouts read. The CI dry run of commit ec8f187 ran csi's
mutant draw again (``signoff run signoff/csi.toml --only
lock,design,bench,mutants,coverage``): 27 of 30 caught, with the same four
survivors as before (runs/mutants.rst), so the draw did not move.

Trial 7's whole run
-------------------

Before trial 8, a whole run (``signoff run signoff/csi8.toml -j 8``, no
record) was made on trial 7, whose lanes 6 and 7 had spread under PROJ:

::

    FAIL  slack  37 of 39 items passed
      fail hold/func/FF: -0.001292 ns (at least 0), u_report_seq.head_data[16]$_SDFFE_PP0P_/QN
           to u_report_seq.head_data[17]$_SDFFE_PP0P_/SI; 1 of 33799 endpoints miss
      fail hold/shift/FF: the same path
    ERROR record  runs/signoff.csv has no row for csi8
    SIGNOFF FAIL csi8 (not signed off): 27 passed; failed: slack, record

It gave setup +12.3 ps, 82.0 mW and the same latency. The hold miss of 1.3 ps
on one scan path in the report head did not recur in trial 8, whose worst hold
is +3.8 ps; nothing was changed for it, so the margin is thin and a later
layout may show it again.

Not done
--------

- The hand-off views (LEF, Liberty, SPEF, SDC) of csi8 were not built.
- No ECO and no closure work: the setup margin is 16.4 ps and hold 3.8 ps.
- The planted-fault runs of the spare and utilization checks first read the
  base's layout settings when run for csi8, and the utilization run's west
  column fault (a third of the east column's cells moved west) left csi8's
  west column at 66.2%, under the 70% it must exceed. Both now take the
  design's settings, and the fault moves every second cell: csi8's west column
  then reads 75.7% and the base's 83.0%, and ``make csi8-check-util-bad``,
  ``make check-util-bad`` and ``make csi8-check-spares-bad`` catch every
  planted fault.
