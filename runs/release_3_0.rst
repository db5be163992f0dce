Release 3.0
===========

Release 3.0 is the 1.2 GHz speed grade: release 2.0's function on the same
outlines, SRAM places and pin plan, with one layout of each revision signed off
at 1.0 GHz and at 833 ps. The release run is ``make signoff
SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_JOBS=8`` from a clean checkout of
commit 9fd10de with an empty build folder, and each of its four lock checks
compared the locked files and passed. It built the base from the RTL to GDS,
signed it off at both grades, cut the reduced revision from it, signed that
off at both grades, and ran the own checks and built and checked the views of
both revisions at both grades. It took 130 minutes.

Verdicts
--------

::

    SIGNOFF PASS csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_reduced_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == make signoff: 31 parts, failed: none

============================ ====== ======== =======
part                         status start    minutes
============================ ====== ======== =======
gds                          PASS   00:00:00     5.0
pictures                     PASS   00:05:01     0.1
signoff-base                 PASS   00:05:06    22.0
signoff-base-fast            PASS   00:27:06    23.9
check-floorplan              PASS   00:51:03     0.2
check-util                   PASS   00:51:18     0.2
check-clock-tree             PASS   00:51:28     1.8
check-scan                   PASS   00:53:16     0.1
check-reset                  PASS   00:53:25     0.0
views-base                   PASS   00:53:26     2.0
check-views-base             PASS   00:55:25     3.4
views-base-fast              PASS   00:58:49     0.8
check-views-base-fast        PASS   00:59:38     3.8
reduced                      PASS   01:03:25     0.7
picture-reduced              PASS   01:04:09     0.1
signoff-reduced              PASS   01:04:16    24.0
signoff-reduced-fast         PASS   01:28:14    24.7
check-revision               PASS   01:52:55     0.3
check-revision-bad           PASS   01:53:16     2.8
equivalence-revision         PASS   01:56:06     0.1
equivalence-revision-bad     PASS   01:56:09     0.1
check-util-reduced           PASS   01:56:17     0.2
check-clock-tree-reduced     PASS   01:56:27     1.6
check-scan-reduced           PASS   01:58:05     0.1
check-reset-reduced          PASS   01:58:12     0.0
views-reduced                PASS   01:58:13     1.9
check-views-reduced          PASS   02:00:10     3.3
views-reduced-fast           PASS   02:03:28     0.8
check-views-reduced-fast     PASS   02:04:14     3.6
bench-assertions             PASS   02:07:48     1.1
bench-assertions-bad         PASS   02:08:56     1.2
============================ ====== ======== =======

The release rebuilt layout b5 (runs/speed_grade_3_0.rst) to the same final
DEF (hash d1dfe69d8dda) and the reduced revision to the same DEF
(f9286569bfa4), and every sign-off figure but the simulator's run time equals
the ``--record`` run's in runs/signoff.csv, so the record check passed in all
four runs. The times start at 16:58 and include the four sign-off runs at
eight threads, one after another.

Figures
-------

================================== ========== ========== =========== ================
figure                             csi        csi_fast   csi_reduced csi_reduced_fast
================================== ========== ========== =========== ================
clk_core period                    1,000 ps   833 ps     1,000 ps    833 ps
setup, func, SS                    +174.1 ps  +7.1 ps    +173.6 ps   +6.6 ps
setup, shift, SS                   +4.77 ns   +4.77 ns   +4.77 ns    +4.77 ns
hold, worst mode and corner (FF)   +3.1 ps    +3.1 ps    +3.1 ps     +3.1 ps
port skew, worst mode and corner   47.0 ps    47.0 ps    47.0 ps     47.0 ps
power at the workload, TT          71.63 mW   85.42 mW   71.63 mW    85.42 mW
static IR drop, VDD                0.62%      0.74%      0.62%       0.74%
cell area                          12,403 um2 12,403 um2 12,403 um2  12,403 um2
excepted endpoints                 28,310     28,310     28,310      28,310
die area                           44,327 um2 44,327 um2 41,668 um2  41,668 um2
cells added, moved; nets rerouted  --         --         0, 0; 216   0, 0; 216
================================== ========== ========== =========== ================

Own checks, from the same run:

* floorplan (placed base): PASS
* utilization: the four logic regions at 67.0, 59.6, 65.0 and 52.8% in both
  revisions (limit 70%), the reduced outline at 57.9%, SLVT 15.7% of 84,615
  cells
* clock tree: PASS on both; clk_core at SS from 417.4 to 490.4 ps, mean
  441.4 ps, skew 73.0 ps
* scan shift: 17 chains PASS on both
* four-state reset, synthesized and final netlists: PASS on both, with the rpt
  port gate flop cleared in reset and one edge behind the core synchronizer
* revision check PASS, and 10 planted revision faults each caught
* revision equivalence PASS (58,030 points, scan free), and the planted scan
  swap fails it at 2 points
* views and their check: PASS on both revisions at both grades
* bench with assertions: 12 of 12 runs; the planted bank conflict is caught

Port slack and Liberty arcs
---------------------------

The worst slack of each port group over all its paths, in ps, from the views
check's netlist sessions of the release (``scripts/port_slack_table.py`` on
build/csi/views/work/check_fast), at 833 ps in the base:

=============  ========  ========  ========  =======  =======  =======
ports          setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=============  ========  ========  ========  =======  =======  =======
est_* inputs   24.1      117.7     166.3     26.0     17.8     13.7
est_ready      74.0      142.4     179.0     150.9    108.1    85.2
rpt_ready      7.7       75.9      110.4     19.3     13.9     12.9
rpt_* outputs  106.1     143.7     165.2     80.9     58.1     43.7
cfg_* inputs   1,403.4   1,691.7   1,852.0   160.8    70.3     15.8
cfg_* outputs  1,639.8   1,860.0   1,980.5   171.4    74.6     18.8
=============  ========  ========  ========  =======  =======  =======

At 1,000 ps the setup figures of the clk_core ports are 167 ps higher (est_*
inputs 191.1, est_ready 241.0, rpt_ready 174.7 and rpt_* outputs 273.1 ps at
SS), and the hold figures are the same. The reduced revision is within 0.5 ps
on the clk_core ports and within 5.4 ps on the cfg_* ports, whose north pins
moved. rpt_ready reads 7.7 ps here against the sign-off's 7.1 ps, because the
shipped SDC counts from one reference register per clock and the sign-off from
its own at each corner.

The Liberty arcs of the base's views, at 20 ps clock slew, 20 ps data slew and
4 fF load, in ps (``scripts/liberty_arcs.py``). The arcs do not depend on the
grade, since both grades share the layout, and the reduced revision's are
within 2 ps of these:

============ ========== ============ ============ ============
ports        arc        SS           TT           FF
============ ========== ============ ============ ============
est_* inputs setup      -206 to -99  -154 to -66  -122 to -44
est_* inputs hold       271 to 327   196 to 231   156 to 175
est_ready    early      554          400          313
est_ready    late       670          489          388
rpt_ready    setup      -188         -129         -92
rpt_ready    hold       338          238          179
rpt_* output early      474 to 507   341 to 363   263 to 280
rpt_* output late       504 to 546   361 to 391   278 to 304
cfg_* inputs setup      213 to 642   123 to 416   75 to 293
cfg_* inputs hold       -119 to -78  -66 to -42   -35 to -19
cfg_* output early      490 to 688   346 to 485   261 to 364
cfg_* output late       779 to 800   533 to 547   396 to 405
============ ========== ============ ============ ============

Nothing was skipped or waived. Power and IR drop rest on the SRAMs'
typical-only views and the specification's SRAM powers, and are estimates.
Commits after 9fd10de change only documents, records, the two pictures,
which this run drew, and the two table scripts named above, which take no part
in the build.
