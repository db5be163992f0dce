Integration notes
=================

Bushbaby-CSI is delivered as one flat hard block in two revisions. The base
(csi) is 333.288 x 133.0 um. The reduced revision (csi_reduced) is 333.288 x
125.02 um, because it gives up a strip of 7.98 um along the whole north edge to
the beam-management block. Both revisions have the same SRAM places, rows,
power grid and pins, except that the north pins sit 7.98 um lower in the
reduced one. Port behaviour and the registers are in :doc:`interface`.

Unless a table says otherwise, every figure here comes from sign-off run 6 of
the base (runs/base_relayout.rst, commit 301367e), which gave ``SIGNOFF PASS``.
The release run (runs/release.rst, commit e1037a9) rebuilt the same base
layout and gave the same figures, and it signed off the reduced revision.

Release 2.0 has the function, outlines, SRAM places and pin plan of release
1.1, and gates the SRAM clocks and the clocks of the wide registers that load
rarely, to save power. The figures under Clocks, Scan and test mode and Power
are release 2.0's, from the sign-off run of its base at commit 1261c15
(runs/power_2_0.rst, run C). The other sections keep the figures of release
1.0 named above, since 2.0 changed neither the outline nor the pins.

Release 3.0 adds a 1.2 GHz speed grade on the same outlines, SRAM places and
pin plan. Every measured figure in these notes is a 1.0 GHz figure of release
1.0 or 2.0, as its section says.

Speed grades
------------

The block is signed off at two speed grades, and one layout per revision
serves both. The chip takes the limits, sign-off configurations and functional
constraints of the grade at which it runs clk_core.

======= ========= ============================ =============================
grade   clk_core  limits and configurations    functional constraints
======= ========= ============================ =============================
1.0 GHz 1,000 ps  signoff/csi.limits.toml,     constraints/csi_func.sdc
                  csi and csi_reduced
1.2 GHz 833 ps    signoff/csi_fast.limits.toml constraints/csi_func_fast.sdc
                  csi_fast and
                  csi_reduced_fast
======= ========= ============================ =============================

Each configuration times the layout, runs the testbench and the workload, and
takes the power at its own period. The power limit and the SRAM powers follow
the grade (see Power, and Speed grades in the specification), and the chip's IR
analysis should take the SRAM powers of its own grade. Port budgets,
uncertainties, the scan shift mode and the report latency in cycles are the
same at both grades. A chip that needs 1.0 GHz alone can also take release
2.0, which is a layout of its own.

Outline and SRAMs
-----------------

The 15 SRAMs stand in one row along the north side, from x = 34.992 to
298.242 um, with a logic band under them and a logic column at each end. Rows,
taps, SRAMs and supply straps end at 123.94 um in both revisions, which is
the reduced outline's core top. In the base, the strip above that holds only
signal wires on M2 to M7. They belong to the 111 north pins and to 92 SRAM
read-data nets (74 of them from the 64x256) that the router took over the SRAM
tops.

=================================== ================= =================
figure                              base              reduced
=================================== ================= =================
die (um)                            333.288 x 133.0   333.288 x 125.02
die area (um2)                      44,327.30         41,667.67
core (um), 1.08 um margin           1.08 to 332.208   the same
                                    x 1.08 to 123.94
north margin above the core (um)    9.06              1.08
SRAM tops (um)                      123.912           123.912
SRAM tops to the north edge (um)    9.088             1.108
=================================== ================= =================

The 256x128 macros span y = 39.912 to 123.912 um, the stacked 256x32 pair
38.952 to 123.912 um and the 64x256 77.112 to 123.912 um. Inside the block,
placement is kept out of the strip, out of a 1.0 um halo above and below each
SRAM, and out of the 3 um pin channels between SRAM pairs, where the SRAM pins
leave on M4. The abstract blocks M1 to M7 over the whole outline anyway, so
none of these keep-outs concerns the top. The top has to keep clear only the
space outside each pin edge that it needs to reach the pins on their layer. In
the reduced revision the north neighbour can abut the block at y = 125.02 um,
1.1 um above the SRAM tops.

Pin plan
--------

Each interface has an edge of its own. The estimates come in on the west edge and the
reports leave on the east edge, so the channel estimator should sit to the west
and the UCI encoder to the east. The register port is on the north edge over
the west column and the scan pins are over the east column. The clocks and
resets are at the middle of the south edge. Every signal pin is a 0.024 um
wide shape on a 48 nm track, and it reaches 0.192 um into the die from the
edge. West and east pins are on M4, north and south pins on M5.

The pins of the base, from its final DEF (the layout of sign-off run 6), are
these:

================ ===== ====== ========== ========= ================
ports            edge  pins   first (um) last (um) least pitch (um)
================ ===== ====== ========== ========= ================
est_*            west  131    1.980      122.940   0.912
rpt_*            east  68     1.980      122.940   1.776
cfg_*            north 75     1.596      34.476    0.432
scan_*           north 36     298.812    331.692   0.912
clocks, resets   south 4      163.644    169.644   1.968
================ ===== ====== ========== ========= ================

Offsets count from the lower-left corner of the die, along y on the west and
east edges and along x on the north and south edges. On the west edge the
order from north to south is est_valid, est_ready, est_last and then est_data
from bit 0 to bit 127. The east edge holds rpt_valid, rpt_ready, rpt_first,
rpt_last and rpt_data from bit 0 to bit 63 in the same way. From west to east,
the north edge has cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack and cfg_rdata,
then scan_en, scan_mode and each chain's scan_in beside its scan_out. The south
edge has rst_core_n, clk_core, clk_cfg and rst_cfg_n at 163.644, 165.660,
167.628 and 169.644 um.

West and east pins lie below 123.94 um, so they stay where they are in the
reduced revision. The north pins keep their x offsets and their order there,
and their centres move from y = 132.904 um to 124.924 um.

The full lists are :doc:`pins_base` and :doc:`pins_reduced`. They are written
by ``make pin-list``, which runs scripts/pin_list.py on the final DEF of each
revision. The script prints each signal pin's direction, edge, layer and
offset, and a summary by edge. It stops with an error rather than leave a pin
out, for example when a pin touches no edge or two, has a shape or keyword
that it does not read, or when the pin count disagrees with the DEF's header.
The reduced list was written from a trial cut of the signed-off base, and
``make pin-list`` writes it again from the signed-off revision.

The abstract and routing over the block
---------------------------------------

The two supply pins, VDD and VSS, are the block's M8 and M9 straps. The straps
are 1.6 um wide and come in VSS and VDD pairs, 1.0 um apart, at a 10.8 um pitch.

========== ========================================== ==========================
layer      in the LEF                                 the top may
========== ========================================== ==========================
M1 to M7   obstruction over the whole outline         not route over the block
M8         no obstruction, 11 VDD and 12 VSS strap    route between the straps,
           pins running east-west from x = 1.08 to    and connect its grid to
           332.208 um, the lowest at y = 2.28 um,     them
           the highest ending at 122.68 um
M9         no obstruction, 31 VDD and 31 VSS strap    route between the straps,
           pins running north-south from y = 1.071    and connect its grid to
           to 123.939 um, at x = 2.28 to 330.48 um    them
Pad        nothing                                    use it freely
========== ========================================== ==========================

The implant layers (LVTN to SLVTP) are also blocked over the whole outline.
On M8 and M9 the top keeps its spacing to the strap shapes. That leaves a
6.6 um channel in each 10.8 um period and the 1.0 um gap inside each pair, and
all of M8 and M9 north of y = 123.94 um, which in the base is the strip and
the reduced outline's north margin. Because the straps are the pins, the top
joins its grid to them directly.

``make check-views`` compares the obstructions of each layer with the
database, and ``make check-views-bad`` shows it failing on an abstract with M8
and M9 blocked (design review, RR-7).

Clocks
------

The block builds and balances a tree from each clock pin. The table gives the
clock arrival at the block's registers and SRAM clock pins, from ``make
check-clock-tree`` with the sign-off's extraction and without the OCV derates,
and the largest distance of a port register from the sign-off's mean arrival.
The port budgets count from that mean, so the top's registers that exchange
data with the block should be clocked near it.

Release 2.0 base, the 1.0 GHz layout, in functional and shift mode alike:

========= ====== ========== ========== ========= ======== ===================
clock     corner mean (ps)  earliest   latest    spread   port registers, from
                            (ps)       (ps)      (ps)     the mean (ps)
========= ====== ========== ========== ========= ======== ===================
clk_core  SS     434.9      421.0      466.2     45.2     17.0
clk_core  FF     239.4      228.7      255.3     26.7     12.5
clk_cfg   SS     215.7      214.9      223.5     8.6      9.2
clk_cfg   FF     123.6      122.4      130.8     8.4      7.9
========= ====== ========== ========== ========= ======== ===================

The clk_core tree is about 100 ps deeper at SS than in release 1.x (mean
335.5 ps), and its spread is wider, because 5,101 flops and the 15 SRAMs now
sit behind clock gates. Port skew at TT is 14.3 ps. The reduced revision keeps
the tree and every register in place.

The sign-off limits on port skew are 50 ps for clk_core and 200 ps for clk_cfg.
The worst clock-pin slew is 26.5 ps at TT, against 60 ps. The clocks are
asynchronous to each other, and both run at 10 ns in scan shift.

In release 2.0 every SRAM clock pin is behind a clock gate of its own (an
ICGx3), enabled by the SRAM's access enable. The 3 um pin channels hold no
rows, so before global placement the flow fixes each gate on the free row
position nearest its SRAM's clock pin. Once the tree is built, each gate is fed
from the nearby net of the clk_core tree whose arrival, plus the gate's own
delay (about 83 ps at SS) and the wire to the SRAM, brings the SRAM pin nearest
the registers' mean arrival. This takes the place of the dedicated SRAM clock
buffers of release 1.x. The clock-tree check (``make check-clock-tree``)
reports each SRAM clock pin's latency and its distance from the gate, and fails
a pin that has no gate of its own.

================================== =========================================
release 2.0 base, 1.0 GHz          figure
================================== =========================================
SRAM clock pin arrival, SS (ps)    435.6 to 462.8 (register mean 434.9)
SRAM clock pin arrival, FF (ps)    233.6 to 249.0 (register mean 239.4)
gate to SRAM clock pin (um)        1.9 to 2.2, and 9.2 for the upper 256x32
                                   of the stacked pair (coefficient set 0)
================================== =========================================

The SRAMs are thus clocked within the registers' spread.

Resets
------

rst_core_n and rst_cfg_n are active low. Each is asserted asynchronously and
released through a two-flop synchronizer in its domain, and each clears only
that domain. Both clocks must run while a reset is asserted, for the minimum
length that the specification gives under Clocks and resets. Sign-off bounds
the reset inputs at one period of the slower clock, with no hold check.

est_ready is held low in reset by the core synchronizer's output, as in
release 2.0, so an estimate beat held at the port while rst_core_n rises
transfers at the third clk_core edge after the rise. rpt_valid is held low by a
flop of its own beside the rpt_* pins, which rst_core_n clears at once and which
opens one edge after the synchronizer's output. No report word is ready that
early, so the top sees no change in reset behaviour.

Port timing
-----------

The input and output delays below are the parts of each clock period that
belong to the top, the same at both grades. An input must reach its pin within
its input delay after the clock edge, and the block delivers an output early
enough to leave the top its output delay before the next edge. Each delay
counts from the mean clock arrival given above. Every input is taken as driven
by a BUFx2_ASAP7_75t_R and every output as loaded with 4 fF. The minimum delay
on every port is 0.

=================== ======== ========== =========== =========================
ports               clock    input (ps) output (ps) notes
=================== ======== ========== =========== =========================
est_*               clk_core 450        450         est_ready is the output
rpt_*               clk_core 550        550         rpt_ready is the input
cfg_*               clk_cfg  1,600      1,600
scan chains 0 to 15 clk_core 4,000      4,000       shift mode, 200 ps in
                                                    functional mode
scan chain 16       clk_cfg  4,000      4,000       the same
=================== ======== ========== =========== =========================

The uncertainties are 30 ps setup and 10 ps hold on clk_core and 120 ps on
clk_cfg, with 5% on-chip variation (0.95 early, 1.05 late on cell and net
delays). At 833 ps the block keeps 353 ps of the period on est_* and 253 ps on
rpt_*, after the mean clock arrival and the setup uncertainty, against 520 and
420 ps at 1,000 ps. The register port's crossing into clk_core lies inside the
block, so the top needs no exception between the clocks for these pins.

The slack that sign-off run 6 of release 1.0 left inside these budgets, with
clk_core at 1,000 ps, at the worst port of each group, in ps:

==================== ======= ======= ======= ======= ======= =======
ports                setup   setup   setup   hold    hold    hold
                     SS      TT      FF      SS      TT      FF
==================== ======= ======= ======= ======= ======= =======
est_* inputs         50.5    181.7   258.9   42.2    29.3    16.3
est_ready            178.4   256.8   298.3   232.8   158.7   117.6
rpt_ready            41.0    158.6   217.6   93.4    59.2    40.8
rpt_* outputs        106.5   189.6   237.6   117.6   72.0    47.7
cfg_* inputs         1,472.4 1,737.5 1,885.9 175.2   69.2    13.3
cfg_* outputs        1,645.5 1,853.5 1,963.7 193.5   91.7    30.0
scan_in, shift       5,358.5 5,539.2 5,631.9 96.6    50.0    23.6
scan_out, shift      5,369.6 5,528.3 5,613.6 146.4   94.8    67.1
==================== ======= ======= ======= ======= ======= =======

The tightest was the setup of rpt_ready at SS, through to the report
sequencer's head register. The est_ready and rpt_valid outputs were worst from
the core reset synchronizer, which gated both up to release 2.0. Release 3.0
gates rpt_valid from a flop beside its pins (see Resets) and makes rpt_ready
the last select in front of each head flop, so the rows of those two do not
carry over. The est_ready row still starts at the synchronizer, whose output
still gates est_ready.

In release 1.0's reduced revision the worst setup (+32.1 ps at SS) and hold
(+10.3 ps at FF) are those of the base. Only the north pins' nets were routed
again, so the scan ports' shift-mode setup moves from +5.36 to +5.32 ns at SS;
the register port's slack is not listed separately for the revision.

The top sees the block through the Liberty views, where every time counts from
the clock edge at the block's clock pin. The ranges below are over each group,
at 20 ps clock slew, 20 ps data slew and 4 fF load, in ps, from the hand-off
views of the base built from the layout of sign-off run 6 (release 1.0,
1.0 GHz). A negative setup time means that data may arrive after the edge at
the pin, because the block's tree delays the capture. Clock-to-output is given
early and late.

============ ========== ============ ============ ============
ports        arc        SS           TT           FF
============ ========== ============ ============ ============
est_* inputs setup      -159 to 97   -118 to 73   -94 to 56
est_* inputs hold       134 to 273   116 to 188   98 to 144
est_ready    early      577 to 582   412 to 414   317 to 320
est_ready    late       656 to 666   487 to 496   394 to 403
rpt_ready    setup      17 to 20     5 to 6       6
rpt_ready    hold       202          146 to 151   112 to 120
rpt_* output early      455 to 514   321 to 364   243 to 279
rpt_* output late       480 to 634   338 to 461   255 to 361
cfg_* inputs setup      172 to 556   104 to 361   66 to 252
cfg_* inputs hold       -199 to -75  -106 to -32  -62 to -11
cfg_* output early      541 to 730   380 to 495   283 to 364
cfg_* output late       563 to 823   392 to 569   292 to 431
============ ========== ============ ============ ============

The views must be timed with the block's derates of 0.95 and 1.05, as the
shipped SDC has them. The clock-to-output arcs are nominal and take the derate
at the top, while the setup and hold arcs already hold the block's derated
paths. Timed that way, ``make check-views`` found every est_*, rpt_* and cfg_*
port within 4.2 ps of the sign-off at every corner. In the same views the
clock tree appears as min and max clock tree paths. For clk_core at SS with
20 ps slew on the clock pin, they are 305 to 317 ps and 363 to 380 ps.

The port slack and the Liberty arcs of the release 3.0 layouts, for both
revisions and both grades, are in the run record of release 3.0.

Scan and test mode
------------------

The block has 17 scan chains. Chains 0 to 15 shift on clk_core and chain 16 on
clk_cfg, so no chain crosses between the clocks. Some chains hold an odd
number of inversions, so their scan_out gives the complement of the bits
shifted in.

====================================== ======== ===== ===============
chains, release 2.0                    clock    flops scan_out
====================================== ======== ===== ===============
0, 2, 4, 6, 8, 10, 12, 14              clk_core 862   not inverted
1, 3, 5, 7, 9, 11, 13, 15              clk_core 863   inverted
16                                     clk_cfg  80    not inverted
====================================== ======== ===== ===============

The lengths and polarities come from the scan shift simulation (``make
check-scan``) on the release 2.0 base at commit 1261c15. The flow stitches the
chains again in every release, so a release's chains are those in the output
of the scan check of its release run.

For test, scan_mode is held high. It takes the reset pins around the reset
synchronizers, so the tester drives each domain's reset directly. To shift,
scan_en is raised, both clocks run at 10 ns, and rst_core_n and rst_cfg_n are
held high (inactive) for the whole shift. In functional use, scan_en and scan_mode must
be tied low.

The sign-off's shift mode leaves scan_en free, with the scan ports' budget of
4 ns against each clock at 10 ns, so its buffer tree, the shift paths and
capture at the test clock are timed at every corner. The tester must therefore
change scan_en within 4 ns of the clock edge it is launched from, with a
hold of 0 ns. The layout flow builds the tree for four clk_core periods. It
builds the tree a second time after the main global placement, because on the
first 2.0 layout the first tree, built over the scan stitch's own placement,
had leaves spread over up to 220 um once the main placement had moved the
flops.

No shift-mode Liberty view is shipped, because a shift view written at SS gave
the same scan_in and scan_out arcs as the functional view. A top that holds
scan_en at 1 in its own shift timing must time every clock gate, the SRAMs'
included, with its test enable held at 1. A timer that reads the kit's
sequential Liberty as shipped passes no rising edge through such a gate and
leaves its registers untimed.

Power
-----

Power is computed at TT (0.7 V) on the activity of the testbench's workload
case, which sends five rank-4, 32-port, 38-unit reports back to back over
73.4 us with clk_core at 1 ns and LANES = 4. The SRAMs are counted at the
specification's fixed powers (3.0 mW per 256x128, 1.2 mW per 256x32, 2.5 mW
for the 64x256 at 1.0 GHz) plus the clock and leakage power of their Liberty
views. The specification's limit at the workload is 85 mW at 1.0 GHz. At
1.2 GHz the same workload runs at 833 ps, the fixed SRAM powers scale with the
clock, and the limit is 102 mW, the same energy per cycle.

The table gives release 1.1 and release 2.0 in mW, both at 1.0 GHz, from the
sign-off runs of their bases (run records "Release 1.1 power by unit and group"
and "Release 2.0 power recovery", run C). The SRAM figures are estimates,
because the kit's SRAM views are characterized at the typical corner only and
the fixed power is the specification's.

=================================== ========= =========
group                               release   release
                                    1.1       2.0
=================================== ========= =========
SRAMs, Liberty power (estimate)     42.50     7.23
SRAMs, fixed power (estimate)       40.90     40.90
sequential cells                    14.10     8.24
combinational cells                 10.16     9.33
clock tree                          6.39      4.21
total                               114.05    69.91
leakage, inside the groups above    2.05      2.01
=================================== ========= =========

The SRAM clock gates recovered 36.1 mW and the register clock gates 7.9 mW.
The reduced revision draws the same power to 0.01 mW. The activity comes from
a simulation without cell delays, so glitch power is not included.

Static IR drop
--------------

The sign-off run of the release 2.0 base (run C) solved the static drop of each
rail at TT, 0.7 V, with that run's power of 69.9 mW at 1.0 GHz. It fed each
rail from ideal supplies over the whole length of its 31 M9 straps (y = 1.071
to 123.939 um), and took no other source. The specification allows 3% of 0.7 V
(21.0 mV) on each rail for the block and chip together, since their drops add.

===== ========== ========== ================================= ===============
rail  drop       drop (mV)  worst at (um)                     left to the
                                                              chip
===== ========== ========== ================================= ===============
VDD   0.62%      4.33       256x32 SRAM of coefficient set 1, 2.38% (16.7 mV)
                            (257.812, 59.784)
VSS   0.56%      3.93       256x32 SRAM of coefficient set 1, 2.44% (17.1 mV)
                            (257.812, 60.168)
===== ========== ========== ================================= ===============

Release 1.1 drew 114.0 mW, and its drop was 1.02% on VDD and 0.82% on VSS.
Release 3.0's layout gives the same drop at 1.0 GHz (71.6 mW). At 1.2 GHz it
draws 85.4 mW with that grade's SRAM powers, and the release run's csi_fast
sign-off solved 0.74% (5.15 mV) on VDD and 0.67% (4.67 mV) on VSS, at the same
SRAM, which leaves the chip 2.26% and 2.33%.

The chip's share covers its whole drop from the bumps to the block's M9
straps. That includes the drop along the chip's own M9 between bumps, which the
block's figure does not count, because the sign-off holds every strap at the
supply along its length. If the chip feeds the straps at only a few points,
the block's drop will be larger than the table shows, and the chip's
analysis should then include the block's grid.

The reduced revision's drop is the same, because its grid and supply pins are
the base's.

What the reduced revision changes
---------------------------------

The reduced revision is an ECO on the base's routed database. The die loses
the north strip of 7.98 um, exactly 6% of the base's height, and the north
pins move down by the same amount with their layer, shape, x offset and order
kept. West, east and south pins, every SRAM, the rows, the taps and the supply
straps stay where they are. The supply pins are the same shapes in both
revisions, since the straps already end at 123.939 um in the base. The nets
whose wires cross the strip in the base, those of the north pins and the 92
SRAM read-data nets, are routed again inside the reduced outline.

The netlist changes only by buffering, sizing and threshold swaps, and the
clock tree keeps its cells, places and sinks. At most a quarter of the base's
81,079 standard cells may move. The reduced netlist is proved equal to the
base's with scan_en and scan_mode free (``make equivalence-revision``, 57,825
points in the release run), so the scan chains stay as they are too. In the
release the stage changed no cell and routed 305 nets again. For the top, the north-side connections
get 7.98 um shorter and nothing else changes. The revision's views are built
in the same way, with ``make views REVISION=csi_reduced``.

ECO stage
---------

A functional change after a release can be made on a revision's routed
database instead of laying the block out again. ``make eco
ECO_PATCH=eco/NAME.patch ECO_REVISION=csi`` (or ``csi_reduced``) applies the
patch to a copy of the RTL, bench and model in build/eco/NAME/source and
synthesizes that copy with the design's own script and constraints. It then
builds a target netlist in which every register of the routed netlist keeps
its cell and its place in the chains, so that only the patch differs. The ECO
stage updates the revision's final database to that netlist. Each added
register becomes a scan flop on the clock leaf of the nearest flop of its
clock. Of the shortest chains on that clock, it joins the one with the flop
nearest to it, right after that flop. The new cells are legalized around the
locked ones, the changed nets are routed again, and timing is repaired by
buffering, sizing and threshold swaps with the clock tree kept. SRAMs, pins,
outline, rows and the power grid do not change. The final database and GDS go
to build/eco/NAME/REVISION.

With the same variables, ``make eco-equivalence`` proves the ECO netlist
against the patched RTL, and against the start netlist with the added
registers held at ``ECO_HELD`` (1 unless given), which leaves every compare
point of the start netlist to match. ``eco-equivalence-bad`` shows the
second proof failing on two swapped scan inputs, and ``eco-floorplan``,
``eco-util``, ``eco-clock-tree``, ``eco-scan`` and ``eco-reset`` run the
project's own checks on the ECO layout. ``ECO_ROUNDS`` bounds the repair and
routing rounds. ``ECO_HOLD_MARGIN`` is the hold margin of the repair, which
must stay under the start layout's worst hold so that only paths that the ECO
made are padded. The stage is not part of ``make signoff`` or ``make ci``.

Spare cells and metal-only changes
----------------------------------

From release 3.1 both revisions carry 102 groups of spare cells
(specification, Floorplan, Spare cells), and their base layers (every cell,
its place and master, fill included) are treated as fixed. A later change is
made in the metal layers alone by ``make eco-metal ECO_PATCH=eco/NAME.patch
ECO_REVISION=csi`` (then ``csi_reduced``). Beside the patch it needs two
files of its own. eco/NAME_cone.sv writes the change over the registers of the
release netlist, and eco/NAME_bind.tcl says where each port of that cone meets
the netlist: a register's output, a buffered copy of a net, the net that drives
a pin, or a pin that leaves its net for the cone's output. The stage maps the
cone onto the spare types by synthesis restricted to them, puts each cell on
the nearest free spare of its type, adds spare buffers on cone nets longer
than ``ECO_SEGMENT`` (80 um), and joins them to the database by query. It then
routes only the changed nets on M2 to M5, with every other net held as fixed
metal. An existing net that gains a load keeps all its wires and gains a branch
from one of its M2 to M5 segments. A comparison of every shape before and after
fails on any change outside those nets or on V5 and above, and it is seen to
fail on a planted copy in every run. The reduced revision replays the base's
cell list, so both revisions use the same spares. ``make eco-metal-equivalence``
proves the ECO netlist against the patched RTL and against the start netlist
with the moved loads put back, ``eco-metal-revision`` the reduced ECO netlist
against the base's, and ``eco-metal-scan``, ``-reset`` and ``-clock-tree`` run
the own checks. ECO 2 (STATUS busy) was made that way on the release 3.1
layouts, and runs at commit 3f01541 (runs/eco2.rst, runs/release_3_1.rst).
busy is now in rtl/, so make no longer runs ECO 2.

Busy flag
---------

STATUS bit 9 is ``busy``. Before the chip stops clk_core or asserts rst_core_n,
software stops the estimate stream, then polls STATUS until busy reads 0. A
read result is some clk_cfg cycles old, and a beat accepted meanwhile would
start a report, so the stream must stop first. If busy still reads 1 after the
latency bound with the stream stopped (15,000 clk_core cycles as built), the
estimator stopped in mid-report, and software resets the core anyway. A clk_cfg
reset alone leaves busy as it is.

Estimates
---------

The kit's SRAM views are characterized at the typical corner only (0.7 V,
25 C). The following figures therefore are estimates:

* the power and the SRAMs' share of it, which take the specification's SRAM
  powers and the typical Liberty's clock and leakage power;
* the static IR drop, which follows from that power;
* every timing path through an SRAM. We derate the SRAMs' cell delays by 10%
  (0.90 early, 1.10 late) rather than 5%, and the sign-off marks these paths as
  estimates. The block's worst hold, 10.2 ps at FF into an SRAM write-data pin,
  is one of them.

None of the worst port paths passes through an SRAM, so the port figures do not
rest on the SRAM views.

Hand-off views
--------------

``make views REVISION=csi`` (or ``csi_reduced``) builds the views from a
revision's routed database into build/REVISION/views. They are the GDS, the
LEF abstract, the final netlist with and without physical cells, SPEF for SS,
TT and FF, the SDC of the functional and shift modes, and functional Liberty
views for SS, TT and FF. ``make views REVISION=csi GRADE=fast`` adds the
1.2 GHz grade's functional SDC (csi_top_func_fast.sdc) and Liberty views
(csi_top_func_fast_SS.lib, _TT and _FF) to the same folder. Both grades share
one layout, so the GDS, LEF, netlists, SPEF and shift-mode SDC serve both.
None of the views is kept in the repository.

``make check-views`` (with the same ``REVISION`` and ``GRADE``) holds them to
the layout and to that grade's sign-off run of the same layout. The shipped
SDC must give the sign-off's worst setup and hold in each mode and corner. Each
port's slack through the Liberty view, with the shipped SDC's budgets, must be
within 5 ps of the netlist's worst slack for that port, and never more than
5 ps above the sign-off's figure where the sign-off gives one. We compare with
the netlist because the sign-off lists each endpoint once, with its worst start
point, so a port whose worst path ends where another start is worse has no
figure there (est_valid into ready_q, which est_last limits). Each Liberty view
is written in a session with one corner loaded, and gate inputs that carry the
same signal are timed one by one, as at sign-off. ``make check-views-bad``
shows the check failing on planted faults, among them a fast view written with
both corners loaded.
