Release 3.1
===========

Release 3.1 is release 3.0's function and RTL (frozen at 4025ed2) laid out
again in both revisions with a fabric of spare cells (runs/spares_3_1.rst),
and ECO 2, STATUS bit 9 ``busy``, made on both layouts as a metal-only change
(runs/eco2.rst). The release run is ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8 SIGNOFF_JOBS=8`` from a clean clone of commit 3f01541 with an empty
build folder, started at 02:30. It built the base from the RTL to GDS, cut the
reduced revision from it, applied ECO 2 to both, signed off all eight
configurations, and ran every own check, proof and view build on the way. It
took 186 minutes.

Each layout's two grades ran as a pair, side by side at 7 threads each, the
1.2 GHz run started 7 minutes after the 1.0 GHz one (Makefile,
``signoff-pair-%``). A pair took 33.5 to 34.8 minutes, where two runs one
after another at 8 threads took about 46 in release 3.0. The machine's memory
in use, sampled every 10 seconds, peaked at 33.4 GB of 47 GB, during the base
ECO pair.

Verdicts
--------

::

    SIGNOFF PASS csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_reduced_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_eco2_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_reduced_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_reduced_eco2_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == make signoff: 48 parts, failed: none

Every run's lock check compared the locked files and passed, and every run's
record check compared its figures with runs/signoff.csv and passed. The four
ECO runs' frozen check gives 0 changes for base_layers, ports, pins, pin order,
outline, clock tree and each layer from V5 to M9, with no except entry.

========================= ====== ======== =======
part                      status start    minutes
========================= ====== ======== =======
gds                       PASS   00:00:00     5.4
pictures                  PASS   00:05:24     0.1
signoff-pair-base         PASS   00:05:29    34.8
check-floorplan           PASS   00:40:17     0.2
check-util                PASS   00:40:31     0.1
check-clock-tree          PASS   00:40:40     1.6
check-scan                PASS   00:42:16     0.1
check-reset               PASS   00:42:23     0.0
check-spares-final        PASS   00:42:24     0.2
views-base                PASS   00:42:38     1.8
check-views-base          PASS   00:44:23     2.8
views-base-fast           PASS   00:47:08     0.8
check-views-base-fast     PASS   00:47:59     3.1
reduced                   PASS   00:51:05     0.7
picture-reduced           PASS   00:51:46     0.1
signoff-pair-reduced      PASS   00:51:51    34.1
check-revision            PASS   01:25:58     0.4
check-revision-bad        PASS   01:26:20     2.8
equivalence-revision      PASS   01:29:07     0.0
equivalence-revision-bad  PASS   01:29:09     0.1
check-util-reduced        PASS   01:29:17     0.2
check-clock-tree-reduced  PASS   01:29:28     1.8
check-scan-reduced        PASS   01:31:13     0.1
check-reset-reduced       PASS   01:31:19     0.0
check-spares-reduced      PASS   01:31:20     0.2
views-reduced             PASS   01:31:32     1.9
check-views-reduced       PASS   01:33:23     3.0
views-reduced-fast        PASS   01:36:23     0.8
check-views-reduced-fast  PASS   01:37:11     3.1
eco2-source               PASS   01:40:20     0.1
eco2-on-release           PASS   01:40:28     2.5
eco2-base                 PASS   01:43:00     1.9
eco2-reduced              PASS   01:44:56     1.7
signoff-pair-eco2         PASS   01:46:40    33.5
signoff-pair-reduced-eco2 PASS   02:20:13    34.6
eco2-base-equivalence     PASS   02:54:49     0.5
eco2-reduced-equivalence  PASS   02:55:18     0.5
eco2-base-clock-tree      PASS   02:55:47     1.5
eco2-reduced-clock-tree   PASS   02:57:18     2.0
eco2-base-scan            PASS   02:59:16     0.1
eco2-reduced-scan         PASS   02:59:24     0.2
eco2-base-reset           PASS   02:59:35     0.0
eco2-reduced-reset        PASS   02:59:37     0.0
eco2-base-equivalence-bad PASS   02:59:38     0.2
eco2-revision             PASS   02:59:49     0.1
bench-assertions-eco2     PASS   02:59:53     3.0
bench-assertions          PASS   03:02:56     1.3
bench-assertions-bad      PASS   03:04:15     1.1
========================= ====== ======== =======

Times start at 02:30:09. The parts between the pairs are single-threaded or
short, and ran alone.

Same layouts as the record runs
-------------------------------

The release rebuilt the four final DEFs of the ``--record`` runs byte for byte
(SHA-1, first 12 digits):

======================== ============
layout                   final DEF
======================== ============
3.1 base                 476ebf1da43f
3.1 reduced revision     1085c44d1070
ECO 2 on the base        2e17b592f425
ECO 2 on the reduced     427fe3749161
======================== ============

So the figures of runs/spares_3_1.rst and runs/eco2.rst stand for the release.
The new path of ECO 2 (send_valid to read_data[9], +208.6 ps at 1,000 ps and
+41.6 ps at 833 ps at SS) was not timed again on its own, since its layout is
the same.

Figures
-------

From the release run's sign-off reports:

================================ ========== ========== =========== ================
figure                           csi        csi_fast   csi_reduced csi_reduced_fast
================================ ========== ========== =========== ================
clk_core period                  1,000 ps   833 ps     1,000 ps    833 ps
setup, func, SS                  +170.3 ps  +3.3 ps    +171.5 ps   +4.5 ps
setup, shift, SS                 +4.74 ns   +4.74 ns   +4.74 ns    +4.74 ns
hold, worst mode and corner (FF) +5.9 ps    +5.9 ps    +5.9 ps     +5.9 ps
port skew, worst mode and corner 54.2 ps    54.2 ps    54.2 ps     54.2 ps
power at the workload, TT        70.47 mW   84.03 mW   70.47 mW    84.03 mW
static IR drop, VDD              0.62%      0.73%      0.62%       0.73%
cell area                        12,563 um2 12,563 um2 12,563 um2  12,563 um2
wire length                      703,096 um 703,096 um 702,094 um  702,094 um
cells resized; nets rerouted     --         --         1; 146      1; 146
================================ ========== ========== =========== ================

================================ ========== ============= ================ =====================
figure                           csi_eco2   csi_eco2_fast csi_reduced_eco2 csi_reduced_eco2_fast
================================ ========== ============= ================ =====================
setup, func, SS                  +171.3 ps  +4.3 ps       +170.9 ps        +3.9 ps
hold, worst mode and corner (FF) +5.9 ps    +5.9 ps       +7.1 ps          +7.1 ps
power at the workload, TT        70.47 mW   84.04 mW      70.47 mW         84.04 mW
static IR drop, VDD              0.62%      0.73%         0.62%            0.73%
wire length                      703,762 um 703,762 um    702,760 um       702,760 um
cells added, removed, resized,   0          0             0                0
moved
nets routed again                61         61            61               61
frozen, base_layers and V5 to M9 0 changes  0 changes     0 changes        0 changes
================================ ========== ============= ================ =====================

Every configuration has 87,284 placed cells, 0 DRC violations, 28,310 excepted
endpoints and a worst report latency of 14,238 cycles at 4 lanes, which the
locked goal scales to 7,119 (x 4 / 8). That is not an 8-lane measurement: the
8-lane derivative csi8 measures 7,234 cycles. Power and IR drop
rest on the SRAMs' typical-only views and the specification's SRAM powers, and
are estimates.

Own checks
----------

From the same run:

* floorplan (placed base): PASS, 102 spare flops outside the chains
* utilization: regions at 66.7, 63.1, 67.1 and 55.8% in both revisions (limit
  70%), the reduced outline at 58.6%, SLVT 9.7% of 87,284 cells
* spare fabric: PASS on both final layouts
* clock tree: PASS on all four layouts; clk_core at SS from 419.7 to 476.0 ps,
  mean 433.0 ps, skew 56.2 ps in the base; the SRAM gates 1.9 to 9.2 um from
  their pins
* scan shift: 17 chains PASS on all four layouts
* four-state reset, synthesized and final netlists: PASS on all four layouts
* revision check PASS, and each of its nine planted faults caught
* revision equivalence PASS (58,438 points, scan free), and the planted scan
  swap fails it
* ECO 2 proofs: each ECO netlist equal to the patched RTL and to its 3.1
  netlist with the moved load put back, the reduced ECO netlist equal to the
  base's (58,438 points, scan free), and the planted scan swap fails at 2
  points
* the busy run on the 3.1 RTL fails, as it must without ECO 2
  ("release 3.1: the busy run fails, as it must without ECO 2")
* views and their check: PASS on both revisions at both grades
* bench with assertions: 12 of 12 runs on the RTL and on the ECO 2 copy; the
  planted bank conflict is caught

Nothing was skipped or waived. Commits after 3f01541 change only documents and
records.
