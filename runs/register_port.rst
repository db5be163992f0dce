Register-port mend and the layouts after release 3.1
====================================================

Two faults in the register bridge and the register file were in every build up
to here: the release 3.1 layouts in both revisions and grades, their ECO 2
builds, and csi8's first pass. We mended both in rtl/, took ECO 2's busy flag
into rtl/ with them, and laid out both revisions and csi8 again from that RTL.

A lone cfg_ack after a core reset
---------------------------------

A master had a COUNT read acknowledged and still held cfg_req while
rst_core_n was asserted. The reset was released between clk_cfg edges C-1 and
C0, the master lowered cfg_req just after C0, saw cfg_ack low at C1 and raised
a read of ID. cfg_ack was then high from C1 to C2 with cfg_req low, so the ID
read completed at C2 with the COUNT data before it had executed. The bridge
keeps ack_q set through the core reset and clears it only at the edge after
request_q has seen cfg_req low, which was C2. cfg_ack is ack_q masked by the
clk_cfg copy of the core reset, and that mask released at C1.

A flag, ack_hidden, now records that a core reset hid a set ack_q. While it is
set, cfg_ack also needs request_q, so a master that still holds cfg_req sees
cfg_ack again with the same data, as the specification asks, and one that has
dropped it sees nothing until its next request's own acknowledge. ack_q still
waits for the core's acknowledge to fall, so no new request is delivered on an
old acknowledge. Outside a core reset cfg_ack is unchanged.

Report events one clk_core edge late
------------------------------------

Capture registers frame_error, unconfigured and dropped at the edge E of the
event, and the report sequencer raises sent in the cycle after the edge that
accepts a last word. The register file added them to STATUS and COUNT at E+1,
while a read executing at E+1 takes the registers from before E+1. A STATUS read
at E+1 after a dropped one-beat report returned 0x100 (busy already 0, no
frame_error) where 0x102 is right, a COUNT read missed the event, and a
write-1-to-clear at E+1 left the error of E set.

The register file now reads and clears from the registers plus the pending
event (status_now, sent_now and dropped_now), and loads the same sums. No new
path starts at est_valid or rpt_ready: the sums start at the registered event
pulses.

Tests
-----

Both faults are caught by unit benches that fail on the RTL before the mend
and pass on rtl/ (``make unit``):

========================== =========================== ===========================
bench                      RTL before the mend         rtl/
========================== =========================== ===========================
bridge, four clk_cfg       BENCH FAIL, 96 errors each  BENCH PASS each
phases
regs_tb                    BENCH FAIL, 17 errors       BENCH PASS
front, commit vectors      BENCH FAIL, 6 errors        BENCH PASS
front, other vectors       BENCH PASS                  BENCH PASS
========================== =========================== ===========================

The bridge bench sweeps the release of a 16.0 or 16.9 ns rst_core_n across a
whole clk_cfg period in 0.125 ns steps. At each phase one master drops cfg_req
just after C0 and raises an ID read as soon as cfg_ack reads low, one raises it
two edges later, one drops cfg_req at C-1 and one holds it through the reset.
Every clk_cfg edge from the drop to the next acknowledge is checked. regs_tb
drives csi_regs directly and places a STATUS read, a STATUS write-1-to-clear
and a COUNT read at E-1, E, E+1 and E+2 of a drop, a discard and a last word.
The front bench's commit vectors had expected a read one edge after a frame
error to miss it, which was the fault itself, and now expect the event.

A clk_core stop in a read
~~~~~~~~~~~~~~~~~~~~~~~~~

One change to ack_hidden passed every test above: setting it from any
acknowledge rather than only from one that a core reset hid
(``ack_hidden <= ack_q | (ack_hidden | ~core_rst_n)`` in csi_cfg_bridge).
ack_hidden then stays set after the first transfer, and cfg_ack falls as soon
as request_q sees cfg_req low, without waiting for the core's acknowledge to
fall. With both clocks running that acknowledge has already crossed back low
by then, so cfg_ack only falls one clk_cfg edge earlier than on rtl/, which the
handshake allows. It fails where the core's acknowledge stays up, which is
while clk_core is stopped: the next request finds ack_q still set and is
acknowledged at once with the previous read's data.

The bridge bench now also stops clk_core, as the chip's clock gate would
after software's last poll of busy, at each of the first 32 clk_core edges
after the clk_cfg edge that registers a SHAPE read, for 60.0 ns and for
23.7 ns. The master lowers cfg_req just after the edge that samples cfg_ack
high and raises an ID read just after the first edge that samples it low, and
the bench checks the SHAPE data, that the ID read is not acknowledged while
clk_core is stopped, and the ID data. It runs at the same four clk_cfg phases
(``make unit``):

=============================== =========================== ==================
bridge bench, four clk_cfg      mutant above                rtl/
phases
=============================== =========================== ==================
verdict                         BENCH FAIL, 39 errors each  BENCH PASS each
stop points that fail           clk_core edges 4 to 14      none
=============================== =========================== ==================

On the RTL before the mend the new trials pass and the bench still fails with
the 96 errors of the table above. The mutant was applied to a copy of
csi_cfg_bridge.sv outside rtl/, with the bench built from tests/unit/bridge.f
with that copy in its place.

busy in rtl/
------------

ECO 2 added STATUS busy to the 3.1 layouts as a metal-only change from a
patched copy. A new layout no longer needs that, so busy is in rtl/ and the
model, and ECO 2's stage, patch, cone and bindings stay in eco/ outside make
signoff and CI (they run at commit 3f01541). The locked bench expects 0 in
STATUS bit 9, and in a read of STATUS during a report of the reconfig case it
failed on the RTL with busy (0x300 against 0x100). Every bench run therefore
takes a copy of the locked bench with ECO 2's busy run and busy checks added
(tb/busy_run.patch, ``make bench-source``), as ECO 2's and csi8's sign-off did.
On that copy the bench passed 16 of 16 runs on the mended RTL, and the mutant
draw of the new RTL keeps the four survivors of the 3.x draws (0, 2, 4 and 99,
runs/mutants.rst).

Route-stage repair
------------------

The first base layout of the mended RTL (flow of commit 600181c) gave
SIGNOFF FAIL at 1.2 GHz on one endpoint:

::

    fail setup/func/SS: -0.000307 ns (at least 0),
      u_mac_array.gen_lane[1].u_lane.op_y_im[10]$_SDFFE_PP0P_/QN to
      u_mac_array.gen_lane[1].u_lane.part_high[2][22]$_SDFF_PP0_/D;
      1 of 29888 endpoints miss, by 0.000307 ns in all

The same run at 1.0 GHz failed its ``rtl`` check on cfg_ack and 34 bits of
u_regs.read_data, with u_cfg_bridge.ack_hidden unmatched: exactly the points
that the mend changes. That run started while the files of the earlier RTL
stood in rtl/ for a few seconds, to commit the busy flag apart from the mend,
and we take it that it read them then. The 1.2 GHz run, which started seven
minutes later, passed ``rtl`` on the same netlist, and so did both runs of the
repaired layout below.

Nothing in the flow repaired timing after detailed routing, and the flow's own
extraction put the worst setup at 833 ps at -11.2 ps there (sign-off's
extraction gave -0.3 ps). The route stage now ends with a repair on the
extracted routed wires, as an ECO on the routed database
(flow/route_repair.tcl): it extracts, repairs setup and hold where they miss by
sizing, buffering and threshold swaps with the clock tree kept, legalizes only
the new and resized cells, routes their nets again and extracts once more, for
up to three rounds. The rounds are those of the reduced revision's stage,
which now shares them (flow/route_rounds.tcl).

=============================== ============== ==============
extraction of the route stage   before repair  after round 1
=============================== ============== ==============
setup WNS at SS, 833 ps         -11.2 ps       +0.4 ps
setup TNS at SS                 -58.0 ps       0
hold WNS at FF                  -5.8 ps        +2.1 ps
cells resized / added           --             13 / 0
nets routed again               --             53
=============================== ============== ==============

Layouts of the mended RTL
-------------------------

With the repair in the route stage, the base of commit 25a14b0 and the reduced
revision cut from it gave SIGNOFF PASS in whole ``--record`` runs, the two
grades of each layout side by side at 6 threads each:

::

    SIGNOFF PASS csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csi_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csi_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csi_reduced_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The reduced stage found timing met on the base's extraction but for a hold of
-0.5 ps at FF, ran one round of repair that changed no cell, and routed 195
nets again (the sign-off command counts 247 against the base's DEF). 0 cells
moved, were added or resized, and the revision proof compared 58,462 points
with scan left free.

================================== ============ ============ ============ ================
figure                             release 3.1  csi          csi_fast     csi_reduced,
                                   (3f01541)    (25a14b0)    (25a14b0)    csi_reduced_fast
================================== ============ ============ ============ ================
setup, func, SS                    +170.3 /     +171.6 ps    +4.6 ps      +171.2 / +4.2 ps
                                   +3.3 ps
hold, worst mode and corner (FF)   +5.9 ps      +1.5 ps      +1.5 ps      +1.3 ps
port skew, worst mode and corner   54.2 ps      27.3 ps      27.3 ps      27.3 ps
power at the workload, TT          70.47 /      70.79 mW     84.43 mW     70.79 / 84.43 mW
                                   84.03 mW
static IR drop, VDD                0.62 /       0.62%        0.74%        0.62 / 0.74%
                                   0.73%
cells, synthesized                 62,712       63,464       63,464       63,464
cells, placed                      87,284       88,250       88,250       88,250
cell area                          12,563 um2   12,654 um2   12,654 um2   12,654 um2
spare groups, share                102, 1.20%   107, 1.25%   107, 1.25%   107, 1.25%
================================== ============ ============ ============ ================

A clean clone of commit deaba2b (after the CI dry run in it) rebuilt the
base's final DEF to the same md5, 96a76072db0e, and csi8's to 98c7e783a7fa.

The worst hold, +1.5 ps at FF on rpt_ready into u_report_seq.head_data[34], is
thinner than 3.1's. The route stage's extraction read the worst hold at +2.1
ps after its repair, which pads hold only where that extraction misses.

Own checks, all passing: floorplan (placed and final), utilization and region
densities (south band 67.3%, west column 62.7%, east column 65.3%, under PROJ
62.4%; 59.0% in the reduced outline), SLVT 8.7%, clock tree (clk_core skew
37.7 ps at SS, mean latency 424.7 ps), scan shift through 17 chains, the
four-state reset simulation of the synthesized and final netlists, the spare
fabric (107 groups, 13.4 um at most from a logic cell), the revision check
with its nine planted faults caught, the revision proof with its planted scan
swap caught, and the bench with the RTL's assertions (12 of 12 runs, and its
planted fault caught).

csi8
----

csi8 was built again from rtl/ with csi8/csi8.patch and the bench's busy run
(flow/csi8.mk). Its route stage found timing met on the extracted wires (setup
+15.4 ps, hold +3.5 ps) and repaired nothing, and a rebuild with the repair
stage gave the same final DEF (md5 bb3bfee66794) as the run that was signed
off with commit 25a14b0. That layout gave SIGNOFF PASS, but our floorplan check
failed on it, at placement and on the final layout:

::

    FAIL lane_plan                    {lane 7 has 9 of 817 registers above the south band at 50.4 um}

The incremental placement that follows the removal of the lane regions had
moved lane 7's cells a few rows up into the east column, east of PROJ, where
no SRAM stands over the band, towards the delay selector that gathers the
lanes' energy (10 registers after global placement, 9 after legalizing, at
50.6 to 52.8 um). The first pass had not done so. Since commit deaba2b,
csi8's placement hook moves every lane cell above the lane slots' top back
down to the band's top row at its x before legalizing (12 cells in this
layout), and the lane plan passes with every register under the SRAM row.

The layout of commit deaba2b gave ``SIGNOFF PASS csi8: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` in a whole
``--record`` run, and ``make csi8-own-checks`` passed: floorplan with the lane
plan (lane medians 78.4 to 300.6 um west to east, every register under the row
at 50.4 um), utilization 57.1%, region densities up to 67.1% (under PROJ), SLVT
6.7%, 138 spare groups (1.39%, 12.9 um at most from a logic cell), the clock
tree, scan shift through 17 chains and the reset simulation.

The lowered cells sit at the band's top row, and the worst static drop moved
there: 0.79% on VSS at the clock buffer clkbuf_leaf_0_clk_core (267.1, 50.2 um)
under PROJ's west corner, where the layout before had 0.58% on VDD at the
narrow coefficient SRAM. Both are far inside the 3% limit, and the drop is an
estimate.

=============================== ============== ============== ==============
csi8                            first pass     mended RTL     lanes lowered
                                (017db75)      (25a14b0)      (deaba2b)
=============================== ============== ============== ==============
sign-off verdict, whole run     PASS, 28       PASS, 28       PASS, 28
                                passed         passed         passed
lane plan (own floorplan check) pass           FAIL           pass
setup at SS, 1.0 GHz            +16.4 ps       +23.1 ps       +25.8 ps
hold, worst mode and corner     +3.8 ps        +3.5 ps        +4.9 ps
power at the workload, TT       82.17 mW       82.88 mW       82.32 mW
(estimate)
static IR drop, worst rail      0.58% (VDD)    0.58% (VDD)    0.79% (VSS)
cells, synthesized              76,479         76,961         76,961
cell area                       14,587 um2     14,710 um2     14,594 um2
wire length                     829,628 um     889,531 um     895,687 um
worst report of the workload    7,234 cycles   7,234 cycles   7,234 cycles
mutants, survivors              4              the same 4     the same 4
=============================== ============== ============== ==============
