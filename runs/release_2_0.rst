Release 2.0
===========

Release 2.0 is the power recovery release: the SRAM clocks and the clocks of
the wide registers that load rarely are gated, and both revisions are laid out
and signed off again on release 1.1's outlines, SRAM places and pin plan. The
release run is ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8
SIGNOFF_JOBS=8`` from a clean checkout of commit 05da2f0 with an empty build
folder, and its lock check compared the locked files and passed. It built the base from the RTL to GDS, cut the reduced revision from it, and
signed off, checked and built views for both. It took 70 minutes.

Verdicts
--------

::

    SIGNOFF PASS csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == make signoff: 25 parts, failed: none

============================ ====== ======== =======
part                         status start    minutes
============================ ====== ======== =======
gds                          PASS   00:00:00     3.9
pictures                     PASS   00:03:52     0.1
signoff-base                 PASS   00:03:58    25.2
check-floorplan              PASS   00:29:09     0.3
check-util                   PASS   00:29:26     0.1
check-clock-tree             PASS   00:29:35     2.2
check-scan                   PASS   00:31:45     0.1
check-reset                  PASS   00:31:52     0.0
views-base                   PASS   00:31:54     2.1
check-views-base             PASS   00:34:00     1.9
reduced                      PASS   00:35:57     0.7
picture-reduced              PASS   00:36:37     0.1
signoff-reduced              PASS   00:36:43    23.1
check-revision               PASS   00:59:48     0.3
check-revision-bad           PASS   01:00:07     2.3
equivalence-revision         PASS   01:02:23     0.1
equivalence-revision-bad     PASS   01:02:27     0.1
check-util-reduced           PASS   01:02:36     0.1
check-clock-tree-reduced     PASS   01:02:41     1.6
check-scan-reduced           PASS   01:04:20     0.1
check-reset-reduced          PASS   01:04:26     0.0
views-reduced                PASS   01:04:26     1.9
check-views-reduced          PASS   01:06:20     1.9
bench-assertions             PASS   01:08:16     1.1
bench-assertions-bad         PASS   01:09:19     1.0
============================ ====== ======== =======

The release rebuilt the base to the same final DEF as run C of
``power_2_0.rst`` (the same hash), and every sign-off figure equals the one
recorded in runs/signoff.csv, so the record check passed. The times start at
06:16 and include both sign-off runs at eight threads.

Figures
-------

================================== ================ ================
figure                             csi              csi_reduced
================================== ================ ================
setup, func, SS                    +36.5 ps         +36.5 ps
setup, shift, SS                   +4.54 ns         +4.54 ns
hold, worst mode and corner (FF)   +8.6 ps          +8.6 ps
port skew, worst corner            30.9 ps          30.9 ps
power at the workload, TT          69.91 mW         69.91 mW
static IR drop, VDD and VSS        0.62%, 0.56%     0.62%, 0.56%
cell area                          12,342 um2       12,342 um2
excepted endpoints                 28,308           28,308
die area                           44,327 um2       41,668 um2
cells added, moved; nets rerouted  --               0, 0; 216
================================== ================ ================

The port skew figure is the worst over modes, from shift mode at SS, where
every scan flop is a port register; in func mode it is 17.0 ps at SS and
12.5 ps at FF.

Own checks, from the same run:

* floorplan (placed base): PASS, 17 chains of 862, 863 and 80 flops
* utilization in the reduced outline 57.6%, SLVT 6.4% (both revisions)
* clock tree: PASS on both, every SRAM clock pin behind its own gate
* scan shift: 17 chains PASS on both
* four-state reset, synthesized and final netlists: PASS on both, the 15 gated
  SRAM clocks and their enables known at every edge after the release
* revision check PASS, and 9 planted revision faults each caught
* revision equivalence PASS (58,026 points, scan free), and the planted scan
  swap fails it at 2 points
* views and their check: PASS on both
* bench with assertions: 12 of 12 runs; the planted bank conflict is caught

Nothing was skipped or waived. Power and IR drop rest on the SRAMs'
typical-only views and the specification's SRAM powers, and are estimates.
