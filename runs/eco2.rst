ECO 2: STATUS busy as a metal-only change
==========================================

ECO 2 adds STATUS bit 9, ``busy`` (specification, Busy flag), to both release
3.1 layouts without touching their base layers. The 3.1 RTL and scripts stay as
they are. eco/eco2.patch carries the RTL, model and bench changes, and make
applies it to a copy in build/eco/eco2/source. The spare mix was committed with
the 3.1 base (commit b372759) and the base's sign-off (0a189cb) before the patch
existed.

The change
----------

In the patched RTL busy is a function of existing context registers, so ECO 2
needs no flop: capture's ``in_report | waiting``, the array while u_ctrl is not
idle, and the send context (``send_valid``) until ``sent``, the edge after the
last word. STATUS reads take it into ``read_data[9]``. The capture and register
block sit in the west column, u_ctrl and u_report_seq in the east, so the
change gathers state across about 300 um.

Mapping
-------

The patched RTL is synthesized for the proofs. The cone itself
(eco/eco2_cone.sv) is written over the registers of the 3.1 netlist, in an east
half beside u_ctrl and a west half beside u_regs. read_data[9] loads only on a
STATUS read, where bit 9 was 0, so its new next state is the old one ORed with
busy and a STATUS read out of reset. Synthesis restricted to the spare types
maps the decodes. The three gates that the late east term passes (OAI22 in the
east, AOI22 and NAND2 in the west) are given as spare cells by name, because the
restricted synthesis put four gate levels on that term even when told it
arrives late.

``flow/eco_spares.tcl`` places the cone by query. Each gate goes on the nearest
free spare of its type to the mean of its neighbours, with the database pins
weighted four times, and long cone nets get spare buffers, the first beside the
driver. eco/eco2_bind.tcl names where each port meets the netlist: register
outputs (QN), a local copy of the core reset of the same sense, the net that
drives read_data[9]/D, and that pin, which leaves its net for the cone's output.

================== =====
spare type         used
================== =====
NAND2x1            9
NOR2x1             6
INVx2              3
AOI22x1            1
OAI22x1            1
BUFx4 (repeaters)  4
SDFHx1             0
================== =====

24 cells of 13 groups: spare_006, 007, 008, 066, 073, 074 and 075 in the west, 084, 090 and 091 in the east, with the repeaters in 084, 050, 035 and 022. The reduced revision replays the base's cell list, so
both use the same spares. The repeaters are the spare buffers nearest to 0, 77, 154 and 231 um along the
308.6 um from the east gate to the west one.

Routing
-------

The routing stage (``flow/eco_route.sh``) holds every other net as fixed metal
and routes 42 nets on M2 to M5: 24 new nets, 17 tie nets that lost pins and the
old next-state net of read_data[9], which lost its load. 19 existing nets gain
a load: each keeps every wire and gains a branch from one of its M2 to M5
segments. The base's stage report::

    router violations: 0
    wiring faults after routing: 0
    design rule violations: 0
    wiring faults: 0
    changed nets: 61, without wiring: 0
    shapes on V5 and above: 91821 before, 91821 after
    COMPARE PASS
    ECO ROUTE PASS

The comparison of every net's shapes before and after runs in every stage run
on a copy with a held net and a supply via moved by 1 nm, where it failed as it
must. New wiring lies on V1 to M5 only, about 700 um of it. The masks that the
change needs are M2, M3, M4 and M5 and the vias V1 to V4: eight masks, none
from V5 up.

The first tries taught us the following:

* A tap on the root net of the core reset went 225 um back to the reset
  synchronizer, because that net runs above M5 for most of its way. The reset
  tree is built of inverter pairs, and the stage now takes a local copy of the
  same sense.
* Candidate tap points on the base layout failed the router's check on the
  held metal's own small pieces. Only what the joining via adds now counts.
* A tie net that only lost pins can come back on part of its old wiring, which
  the comparison first read as missing wiring.
* With the east term through six west gates the path missed 833 ps by
  219.6 ps. With the last gates given by name it missed by 45.7 ps, by
  10.4 ps with five repeaters, and met with four (``ECO_SEGMENT`` 80 um).

Timing of the new path
----------------------

From u_ctrl.send_valid to u_regs.read_data[9], at SS, with the sign-off's own
extraction and constraints:

=================================== ========== =============
figure                              csi_eco2   csi_eco2_fast
=================================== ========== =============
clk_core period                     1,000 ps   833 ps
setup slack of the new path, SS     +208.6 ps  +41.6 ps
arrival at read_data[9]/D, SS       1,108 ps   1,108 ps
worst hold into read_data[9]/D, FF  +52.3 ps   +52.3 ps
=================================== ========== =============

The worst hold into read_data[9] still runs from the weight registers' read
path, as before the change.
The reduced revision's ECO layout uses the same spares and gave the same
margins: +41.6 ps on the new path at 833 ps.

The launch register's clock arrives 74 ps after the capture's, which the path
pays for. The spare BUFx4 takes 65 to 110 ps a stage over 50 to 90 um of M4 and
M5 at SS.

Sign-off
--------

Each configuration ran once in full with ``--record``, two at a time at 7
threads, with its locked limits and a [frozen] table started from its
revision's 3.1 final DEF (keep base_layers, ports, pins, pin_order, outline
and clock_tree; layers V5, M6, V6, M7, V7, M8, V8 and M9; no except entry):

::

    SIGNOFF PASS csi_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csi_eco2_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csi_reduced_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csi_reduced_eco2_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================== ========== ============= ================ =====================
figure                             csi_eco2   csi_eco2_fast csi_reduced_eco2 csi_reduced_eco2_fast
================================== ========== ============= ================ =====================
setup, func, SS                    +171.3 ps  +4.3 ps       +170.9 ps        +3.9 ps
hold, worst mode and corner (FF)   +5.9 ps    +5.9 ps       +7.1 ps          +7.1 ps
power at the workload, TT          70.47 mW   84.04 mW      70.47 mW         84.04 mW
cells added, removed, resized,     0          0             0                0
moved
nets routed again                  61         61            61               61
frozen: base_layers, V5 to M9      0 changes  0 changes     0 changes        0 changes
================================== ========== ============= ================ =====================

The sign-off counts 61 nets routed again: the 42 routed in full and the 19
tapped. Its worst setup paths are the base's (est_valid into
u_capture.overrun at 833 ps), not the new one. The machine's memory in use
peaked at 38.8 GB with two runs side by side.

Own checks, on both revisions' ECO layouts: the clock-tree check, scan shift
through all 17 chains and the reset simulation of the patched synthesis and of
the layout pass. The proofs pass: the ECO netlist against the patched
RTL, against the 3.1 netlist with read_data[9]/D put back on its old net (58,438
points, scan free, so the chains are proved too), and the reduced ECO netlist
against the base's (58,438 points, scan free). The second proof fails, as it
must, on a copy with two scan inputs swapped.

The bench
---------

The patched bench has a thirteenth run, ``+test=busy +seed=6``, and takes the
scale and portsum cases in one run, since the sign-off command takes at most
twelve runs. On the 3.1 RTL the busy run fails (``make eco2-on-release``)::

    ERROR at 397.976 ns: discarded report of 384 beats, stream paused in mid-capture: register 02 reads 00000000, expected 00000200 (mask ffffffff)

On the patched copy every run passes (``signoff run signoff/csi_eco2.toml --only
lock,design,bench``: bench 16 of 16 items). The busy run covers each phase of a
report (idle, the first beat's edge, mid-capture, the array, the send with
rpt_ready held low, the last word's edge), dropped, discarded and one-beat
reports, three reports in the block, a report leaving as the next enters, reads
executed at a first beat's and at a last word's edge, each reset alone at 16 ns
in mid-report, and a stream stopped in mid-report past the latency bound. Seven
planted faults in throwaway copies of the patched RTL (busy one edge late, a
context left out, a gap at the handover) each failed it. The bench reads the
execute edge from port timing alone, so it also runs on the netlists.

Not done: the array-to-send handover is not visible at the ports, so it is not
swept.

CI
--

CI now runs the spare check with its planted faults on the placed design and
the ECO 2 bench on the patched copy (``make function-eco2``). A dry run of
``.ci/run`` from a fresh clone with an empty HOME passed in 1,263 s; with the
reduced revision's early sign-off moved beside the layout flow and the base's
two at half the threads each, the next dry run passed in 956 s (15.9 minutes;
release 3.0's took 22.3).
