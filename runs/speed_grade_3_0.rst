Release 3.0: the 1.2 GHz grade
==============================

Release 3.0 closes the same function at 833 ps (SS, 0.63 V, 100 C, 30 / 10 ps
uncertainty, 5% OCV) on the outlines, SRAM places and pins of release 2.0, and
one layout of each revision is signed off at both grades. This record gives the
measurement of the 2.0 layout at 833 ps that set the work, the trial layouts
that followed, and the changes each one led to. Slack is the sign-off's own
figure where a run says so, and otherwise the flow's timing on its global
routes or final database.

Release 2.0 at 833 ps
---------------------

The routed 2.0 base was timed against the fast limits
(``signoff run signoff/csi_fast.toml --only slack,clocks,electrical,parasitics``)
and split by unit and path class with ``scripts/path_classes.tcl``, whose class
counts must add up to the timer's own count of failing endpoints. The
sign-off gave ``fail setup/func/SS: -0.13051 ns ... 1370 of 29885 endpoints
miss, by 67.49 ns in all`` and ``fail output_setup/func/SS: -0.068543 ns,
u_core_reset.stage2$_DFF_PN0_/QN to rpt_valid``. Hold had no failing endpoint
(+8.6 ps at FF).

====================  =========  ========  ========
path class            endpoints  WNS (ps)  TNS (ns)
====================  =========  ========  ========
register to register  1,224      -130.5    -58.7
input port            96         -116.6    -8.2
SRAM read             46         -29.7     -0.50
clock-gate enable     4          -24.0     -0.07
output port           1          -68.5     -0.07
reset, SRAM write     0
all                   1,371      -130.5    -67.6
====================  =========  ========  ========

By unit, the array had 593 endpoints (-128.6 ps), the delay selection 233
(-119.0), the capture 128 (-130.5), the quantizer 106 (-126.6), the coefficient
buffer 127 (-91.6), the report sequencer 71 (-109.4, all from rpt_ready) and
the port selector 66 (-73.7). The input-port class is rpt_ready into the report
head (71), est_valid into the capture context gate's enable (-116.6 ps, the
gate's clock at 200 ps against 390 ps at the registers) and est_last into
ready_q (-31.0). The SRAM reads are the channel buffer's banks into the lanes'
word registers, not the coefficient read.

The worst 100 paths are 15 to 28 cells deep on register paths (median 21),
with a median of 35% SLVT cells on them already, and a median unshared clock
of 167 ps at launch and 146 ps at capture. The coefficient read kept 48.9,
55.4, 111.2 and 100.7 ps in lanes 0 to 3 (``scripts/timing_paths.tcl``,
func_fast at SS), and the accumulate loops missed by 9.2, 29.7, 43.0 and
17.1 ps.

Area budget
~~~~~~~~~~~

The same RTL laid out by the flow at 833 ps (trial m833: release 2.0's commit
with the flow's constraints at 833 ps) gave, after the clock tree and hold
repair, the logic regions below. The floorplan check bounds each at 70%.

================= ============= ============== ==============
region            2.0 final     m833 after the 3.0 base final
                  (1,000 ps)    tree (833 ps)  (833 ps)
================= ============= ============== ==============
south band        65.1%         60.7%          67.0%
west end column   65.8%         65.0%          59.6%
east end column   60.2%         59.9%          65.0%
under projection  63.7%         59.2%          52.8%
================= ============= ============== ==============

The register paths of m833 met 833 ps after repair on the flow's timing
(finish -24.3 ps, all on the ports), so no path's depth was beyond what
synthesis, sizing and thresholds reach at 833 ps, and no RTL pipelining was
needed. What m833 left was the class that the architecture named: est_valid to
the context gate (-46.6 ps on the global routes), rpt_valid from the core
synchronizer (-34.5 ps), est_valid to beat_index and ready_q (-27.3 and
-25.4 ps) and est_ready (-9.0 ps).

Changes
-------

Each change cites the path that called for it.

* rpt_valid takes its reset gate from a flop of its own beside the report pins
  (-68.5 ps on 2.0, -34.5 ps in m833). The first version also gave est_ready
  such a flop, loaded from the synchronizer's first stage so that the held beat
  still goes at the third edge. The sign-off's crossing check refused it
  (``stage 1 of 2 (u_core_reset.stage1) must feed one flip-flop of its own
  clock and nothing else``), and a flop loaded from the synchronizer's output
  moved the beat to the fourth edge, which the bench refuses
  (``the held beat went at clk_core edge 4 after release, not 3``). est_ready
  therefore keeps the synchronizer's output, and meets its 353 ps. One flop
  added.
* The capture context gate is enabled from registers (-116.6 ps on 2.0). No
  flop added.
* rpt_ready is the last select in front of the report head (trial a1,
  -8.6 ps at sign-off, 33 endpoints, all rpt_ready). No flop added.
* Two partial blockages at 85% over the west end column and the room under the
  projection buffer during global placement. Without them the flow's repair at
  833 ps took those regions to 73.1% and 70.6% (a1, a2). A first try at 55%
  emptied them to 37% and pushed the south band to 72.7% (a4).
* After global routing the constraints are read again, so that the port budgets
  count from the mean clock arrival on the routed tree (the reference register
  picked after the tree sat 21 ps past it in a3), the port registers' leaf
  buffers more than 20 ps from the mean are fed from a tree net near the mean,
  and setup and missed hold are repaired once more. The sign-off had held a
  scan_out register 45.8 ps from the mean against the fast grade's 41.7 ps
  (``fail port_skew/func/SS/clk_core``, base4).

A 10 ps setup margin in all repair (a6) passed timing on the flow's figures but
added 2,500 cells, took the south band to 68.8% and left hold at -12.2 ps on
the global routes, and was dropped.

Trial layouts
-------------

========= ================================ ============= ========= ===================
trial     change                           setup (ps)    hold (ps) regions over 70%
========= ================================ ============= ========= ===================
m833      2.0 RTL, flow at 833 ps          -24.3 flow    --        none
a1        port gates, context gate         -8.6 sign-off +1.2      west 73.1%
a2        rpt_ready last select            -6.6 flow     --        west 72.0%, proj.
                                                                   70.6%
a4        blockages at 55%, port budgets   +13.4         +8.8      south 72.7%, east
          read on the global routes        sign-off                71.4%
a5        blockages at 85%                 +15.4         +8.2      none
                                           sign-off
a6        a5 and a 10 ps setup margin      +4.8 flow     -12.2 GR  none
base4     est_ready on the synchronizer    +9.0 sign-off +10.6     none
                                                                   (port skew 45.8 ps)
b5        port leaves near the mean on the +7.1 sign-off +3.1      none
          global routes, missed hold
          repaired there
b6        b5 with SRAM gates allowed under -13.9 flow    --        none
          the partial blockages
========= ================================ ============= ========= ===================

b5's flow reports give the state before routing. The placement report at
833 ps with ideal clocks met every register path and missed only rpt_ready
into the report sequencer's frame state (-5.2 ps), whose budget counts from
the mean arrival after the tree. After global routing and its repair, setup was
+6.7 ps and hold +2.4 ps on the flow's figures. The global router ended with
143 tracks of overflow on 138 gcell edges, in the lane band around x = 140 to
160 um and y = 20 to 40 um, where release 2.0 had its 90, and detailed routing
cleared them with no violation. The final picture (doc/layout_base.png) has the
lanes along the south band and the capture in the west column as in release
2.0. In the east end the report sequencer now sits against the rpt pins, with
the quantizer, delay selection and coefficient buffer around it.

b5 is the candidate layout (flow of commit 77574da, which rebuilds base4's
placement and tree and b5's routes). Its fast-grade sign-off of slack and clocks
passed (``PASS slack 39 of 39``, ``PASS clocks 16 of 16``). It moved one port
leaf (``clkbuf_leaf_203_clk_core +49.7 ps from the mean ... aimed 3.1 ps
off``). Its SRAM gates sit 1.9 to 2.2 um from their clock pins but for the
narrow coefficient set 0 and the projection buffer, 38.4 and 35.5 um away,
because the gate placement counts the partial blockages as full. Letting the
gates sit under them (b6) changed the placement and left rpt_ready 29.0 ps
short on the global routes, so that change was taken back (commit 77574da).

Release 2.0 against 3.0
-----------------------

Whole ``signoff run --record`` runs of b5 at both grades (the layout of commit
77574da), against release 2.0's release run and its measurement at 833 ps
above. The clock figures come from ``scripts/check_clock_tree.tcl`` on each
final DEF, with that script's own extraction, and the coefficient read and the
accumulate loops from ``scripts/timing_paths.tcl`` in func_fast mode at SS on
the sign-off's extraction.

=============================== ======================= =======================
figure                          2.0                     3.0 (b5)
=============================== ======================= =======================
verdict at 1.0 GHz              PASS csi                PASS csi
verdict at 1.2 GHz              fails slack             PASS csi_fast
setup at SS, 1,000 ps           +36.5 ps, TNS 0         +174.1 ps, TNS 0
setup at SS, 833 ps             -130.5 ps, TNS -67.6 ns +7.1 ps, TNS 0
failing endpoints at 833 ps     1,371 (register 1,224,  0
                                input port 96, SRAM
                                read 46, gate enable 4,
                                output port 1)
hold, worst corner (FF)         +8.6 ps                 +3.1 ps
coefficient read at 833 ps,     48.9, 55.4, 111.2,      152.0, 142.0, 142.1,
lanes 0 to 3                    100.7 ps                122.2 ps
accumulate loop at 833 ps       -9.2, -29.7, -43.0,     +98.3, +127.0, +104.1,
                                -17.1 ps                +99.4 ps
regions (south, west, east,     65.1, 65.8, 60.2,       67.0, 59.6, 65.0,
under projection)               63.7%                   52.8%
SLVT share                      6.4%                    15.7%
leakage                         2.01 mW                 2.10 mW
clk_core mean latency, SS       461.8 ps                441.4 ps
clk_core skew, SS               51.8 ps                 73.0 ps
SRAM clock pins, SS             458.8 to 489.5 ps       417.4 to 489.1 ps
power at 1.0 GHz (goal 85)      69.91 mW                71.63 mW
power at 1.2 GHz (goal 102)     not measured            85.42 mW
IR drop, 1.0 / 1.2 GHz          0.62% / --              0.62% / 0.74%
cell area                       12,342 um2              12,403 um2
placed cells                    84,952                  84,615
=============================== ======================= =======================

2.0's power at 833 ps was not measured, since that layout does not meet the
period. The tree's mean latency fell by 20 ps, but its skew grew by 21 ps,
and the SRAM pins spread wider, from channel buffer bank 6 at 417.4 ps to
bank 7 at 489.1 ps, each with its gate 1.9 um away. The narrow coefficient set
0 and the projection buffer are clocked from gates 38.4 and 35.5 um away, at
446.2 and 427.4 ps. The record check is not applicable in a ``--record`` run. The reduced
revision was cut from b5 by the same stage (0 cells added, resized or moved,
216 nets routed again by the sign-off's count, timing met before routing), and its whole ``--record``
runs gave ``SIGNOFF PASS csi_reduced: 29 passed`` (setup +173.6 ps) and
``SIGNOFF PASS csi_reduced_fast: 29 passed`` (setup +6.6 ps, 85.42 mW).

Release
-------

The release run from commit 9fd10de rebuilt b5 and its reduced revision to the
same DEFs and signed off all four configurations (runs/release_3_0.rst). The
rpt_ready paths into the report head remain the class that limits 833 ps:
their margin moved between +6 and -29 ps on the global routes from trial to
trial, with the head registers' clock arrival against the mean.
