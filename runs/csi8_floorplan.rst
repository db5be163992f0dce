csi8: first synthesis, floorplan trials and the outline
=======================================================

csi8 is the 8-lane derivative (doc/specification.rst, The 8-lane derivative
csi8). This record covers its first synthesis, the floorplan trials that set
the lanes' arrangement, and the outline fixed from them. Every trial ran the
flow of its commit with the layout at 6 threads, through scan insertion, clock
tree and hold repair, timed at SS with scan flops, clock gates, 5% OCV and the
specification's uncertainty. Trials 6, 7 and 8 went on through global routing. Trials 1 to 6 ran from the
working tree before commit f2ac97d, each with the settings that its row
gives; f2ac97d holds trial 6's flow at the fixed outline, which is trial 7,
and 017db75 holds trial 8's.

First synthesis
---------------

The patched copy (released RTL, ECO 2, LANES = 8) synthesized at the slow
corner with the flow's constraints at 1,000 ps (``make csi8-synth``):

=============================== ============== =====================
figure                          csi8           csi 3.1 (4 lanes)
=============================== ============== =====================
cells                           76,494         62,727 (833 ps flow)
registers                       15,844         13,887
cell area with SRAMs (um2)      30,142.0       28,066.8
cells at the 833 ps flow        82,438         62,727
=============================== ============== =====================

The plan expected about 80,000 cells. The planned size of csi8 is now 76,494.
The locked cells setting is 160,000, so the size bar (1.5 times that) is looser
than the measured size implies, as csi's is; signoff/pending says so.

In the flat netlist only registers keep their unit's name, so the count by unit
comes from a second synthesis with the units kept as modules and built in place
(``make csi8-unit-cells``, scripts/unit_cells.py), which gives 79,997 cells:

======================== ======== ============
unit                     cells    area (um2)
======================== ======== ============
u_mac_array              42,175   6,017.7
  each of the 8 lanes    5,029    719.7
u_capture                6,788    1,031.3
u_delay_sel              6,492    1,096.4
u_quant                  5,827    747.8
u_coef_buf               5,818    819 of logic
u_ctrl                   4,088    623.0
u_regs                   3,217    530.0
u_port_sel               1,648    230.7
u_dft_weight             1,462    162.0
u_report_seq             1,173    163.8
u_chan_buf               993      132 of logic
u_cfg_bridge             247      36.6
rest (resets, top)       69       6.5
======================== ======== ============

The lanes take 40,232 cells and 5,758 um2, about half the design.

Trials
------

===== ================================ ========= ========== ======== ========= =========== ===========
trial floorplan                        outline   placement  tree     tree      cell area   densities
                                       (um)      WNS (ps)   WNS (ps) hold (ps) (um2)       band / W / E / PROJ
===== ================================ ========= ========== ======== ========= =========== ===========
1     base scripts, no lane plan       346.788 x --         +15.5    +15.0     14,772.7    60.8 / 49.1 / 54.0 / 45.9
                                       138.7
2     regions of registers only        same      -379.6     flow     --        --          --
                                                            stopped
3     regions of all cells, 24 um      same      -118.2     -119.3   +1.2      14,265.6    59.9 / 37.9 / 47.2 / 65.9
      slots
4     as 3, 26 um slots, repair        same      -189.1     -201.2   +3.0      --          --
      within reach
5     as 3, 26 um slots                same      -202.2     -192.3   +2.6      --          --
6     as 3, with an incremental        same      +33.1      +12.5    +15.0     14,399.6    59.2 / 44.8 / 55.3 / 46.2
      placement after the regions
7     as 6, at the fixed outline       338.256 x +34.2      +18.5    +15.0     14,376.7    62.8 / 56.2 / 63.2 / 50.5
                                       135.54
8     as 7, the quantizer's region     same      +34.9      +5.6     +15.0     14,366.8    62.1 / 54.6 / 61.5 / 66.6
      kept through the incremental
      placement
===== ================================ ========= ========== ======== ========= =========== ===========

Trial 1 ran the base's scripts at the plan's estimated outline. It met
the clock, but the lanes were not arranged at all. Each lane's registers spread
over about 200 um of the band (lane 1 from 15.8 to 271.7 um), interleaved with
the other lanes, because that shortens the channel word and the coefficient
word, which every lane takes. The DFT generator sat at the west end (x about
95 um), and the quantizer in the east column.

Trial 2 put each lane's registers in a slot of its own, in port order. The
placer treats a region as a fence: it places each region on its own and keeps
all other cells out. The lanes' logic, which carries no unit name, was pushed
out of the slots to both ends of the band. The channel word missed by 1,874 ps
at global placement (850 ps slews), placement repair stopped at -379.6 ps, and
the clock tree hook found no tree net within 60 um of a channel bank's gate.

Trial 3 gave every unnamed cell the region of most of its neighbours (nets of
at most 24 pins, six passes), so that a lane's logic went with its registers.
The lanes came out in order, with the DFT generator at their centre and the
quantizer under PROJ, but setup missed by 119 ps after the tree. The worst
paths were deep arithmetic (the lanes' partial products, capture's power sums,
the quantizer's keys), which repair had closed in trial 1. The repair log
stopped early ("the target was taken to be out of reach"), starting from the
channel word at -1,024 ps: its select logic could not enter the lanes' span,
and its paths detoured round it.

Trials 4 and 5 widened the slots to 26 um (lanes at 60% instead of 65%), with
and without the repair setting that goes on within reach (tools/). Both were
worse, -201 and -192 ps. Width was not the cause.

Trial 6 kept trial 3's slots and, after the first global placement, removed
the regions and ran an incremental timing-driven placement from there. The
select logic and operand fan-out then moved into the span, the lanes kept their
order, and setup met at every stage (+33.1 ps after placement repair, +12.5 ps
after the tree, +26.1 ps on the global routes).

Trial 6 at global routing
-------------------------

The congestion report of trial 6 has 292 gcell edges over their adjusted
capacity by 314 tracks, all with free tracks, and 0.1% of the die above 100%.
The tightest areas are horizontal edges at the top of the band, just under the
channel banks (y 45 to 50 um, x 82 to 163 um), where the channel word and the
coefficient word run along the lanes. The worst path of each lane through the
three nets that fan out to or gather from every lane, and the channel word, on the
global routes (``make csi8-lane-paths STAGE=5_1_grt``); "cycle" is the period
less the slack:

======= ================= ================= ================= =================
lane    coefficient read  DFT weight        channel word      energy gather
        (cycle, ps)       (cycle, ps)       (cycle, ps)       (cycle, ps)
======= ================= ================= ================= =================
0       825.9             552.3             871.0             459.6
1       687.1             545.9             869.3             425.0
2       708.6             523.7             863.0             419.2
3       707.6             513.7             852.7             370.1
4       630.8             473.1             842.3             406.3
5       589.9             539.9             853.0             370.7
6       641.3             608.8             856.3             377.0
7       629.2             592.3             860.1             362.6
======= ================= ================= ================= =================

The coefficient read of the farthest lane (lane 0) uses 826 ps, against the
plan's estimate of about 640 ps. The channel word is the tightest of the four
in every lane, 129 to 158 ps of slack, and the energy gather the loosest.

The outline
-----------

Trial 6 had 14,399.6 um2 of standard cells and taps after hold repair, fill
and decap aside. At 56% that fixes the outline at 338.256 x 135.54 um (the
derivation is in the specification and in flow/csi8_config.mk), 45,847 um2 of
die, 3.4% over the base's 44,327 um2 and 4.7% under the plan's estimate of
48,100 um2, because the trial's cells came to 14,400 um2 rather than 15,650.

Trial 7 is trial 6's flow at that outline. It has 14,376.7 um2 of cells after
the tree, 55.9% utilization, and its logic regions stay at 62.8% (band), 56.2%
(west column), 63.2% (east column) and 50.5% (under PROJ), all within 70%. The
lane slots are 24 um of a 48.4 um band, 69% full of their cells in the first
placement. Global routing leaves 544 gcell edges over their adjusted capacity
by 578 tracks, all with free tracks, and setup +11.1 ps and hold +0.5 ps on the
global routes. It failed the floorplan check's lane plan, though:

::

    FAIL lane_plan {lane 6 has 144 of 817 registers above the south band at 50.4 um}
                   {lane 7 has 87 of 817 registers above the south band at 50.4 um}

The incremental placement had let the two east lanes spread up into the room
under X1 and PROJ, which the plan gives to the quantizer. Trial 8 keeps the
quantizer's region through that placement, so that no other cell enters that
room, and removes it after. It passes the floorplan check:

::

    ok   lane_plan  lanes 0 to 7 west to east at median x 85.6 110.4 140.6 172.5 219.8 247.6
                    279.3 308.5 um, every register under the row at 50.4 um, middle -1.1 um
                    from the centre of C5 to X0/X1 (within 24 um)

Setup after the tree fell from +18.5 to +5.6 ps, and on the global routes it is
+10.5 ps with hold +3.2 ps. Global routing leaves 503 gcell edges over their
adjusted capacity by 531 tracks, all with free tracks. The room under PROJ is
at 66.6%. Trial 8 is the layout of the first full pass
(runs/csi8_first_pass.rst). The lanes' worst paths on its global routes:

======= ================= ================= ================= =================
lane    coefficient read  DFT weight        channel word      energy gather
        (cycle, ps)       (cycle, ps)       (cycle, ps)       (cycle, ps)
======= ================= ================= ================= =================
0       782.4             602.1             862.8             548.7
1       751.2             591.1             872.3             471.5
2       721.9             529.7             871.4             419.0
3       669.5             496.9             869.4             389.0
4       567.3             486.3             847.7             422.6
5       562.3             560.5             856.0             391.9
6       650.6             596.8             852.2             356.5
7       675.9             603.6             857.6             393.4
======= ================= ================= ================= =================

The coefficient read of the farthest lane uses 782 ps, against the plan's
estimate of about 640 ps. In trial 7's lane 0, whose path was read in full,
the SRAM takes 240 ps (derated) and its clock arrives 52 ps after the lane
register's, net of pessimism removal. The read pin then drives 41.8 fF of wire
straight into the operand select (242 ps for that stage), and five more gates
take 278 ps. The plan counted 320 ps of buffered wire, so the difference is the
unbuffered read net and the operand select, which the closure work can take up.

The 56% outline holds every region within 70% and routes with all edges
having free tracks, so the floorplan did not need to change and the outline
did not grow.

Not done
--------

- Trials 4 and 5 were not timed on the global routes.
- The lanes' arrangement was judged on the worst paths and the congestion
  report; the congestion map was read from the report, not drawn.
