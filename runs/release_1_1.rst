Release 1.1
===========

Release 1.1 is ECO 1 on both revisions, with scan_en timed in shift mode in
all four configurations. The release run is ``make signoff
SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_JOBS=8`` from a clean checkout of
commit 957b3db with an empty build folder. It built the base from the RTL to
GDS, cut the reduced revision from it, applied ``eco/eco1.patch`` to a copy of
the RTL and bench, ran the ECO stage on both final databases, and signed off,
checked and built views for all four. It took 116 minutes, each sign-off run about 20.

Verdicts
--------

::

    SIGNOFF PASS csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csi_reduced_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == make signoff: 49 parts, failed: none

============================ ====== ======== =======
part                         status start    minutes
============================ ====== ======== =======
gds                          PASS   00:00:11     3.9
pictures                     PASS   00:04:04     0.1
signoff-base                 PASS   00:04:09    18.9
check-floorplan              PASS   00:23:05     0.2
check-util                   PASS   00:23:19     0.1
check-clock-tree             PASS   00:23:24     1.7
check-scan                   PASS   00:25:05     0.1
check-reset                  PASS   00:25:10     0.0
views-base                   PASS   00:25:12     1.8
check-views-base             PASS   00:27:02     1.9
reduced                      PASS   00:28:59     0.8
picture-reduced              PASS   00:29:44     0.1
signoff-reduced              PASS   00:29:50    19.5
check-revision               PASS   00:49:19     0.2
check-revision-bad           PASS   00:49:33     2.0
equivalence-revision         PASS   00:51:35     0.0
equivalence-revision-bad     PASS   00:51:37     0.1
check-util-reduced           PASS   00:51:44     0.1
check-clock-tree-reduced     PASS   00:51:50     1.6
check-scan-reduced           PASS   00:53:29     0.1
check-reset-reduced          PASS   00:53:35     0.0
views-reduced                PASS   00:53:36     1.9
check-views-reduced          PASS   00:55:31     1.8
eco1-synth                   PASS   00:57:20     0.1
eco1-on-release              PASS   00:57:26     0.9
eco1-base                    PASS   00:58:20     0.7
signoff-eco1-base            PASS   00:59:03    20.4
eco1-base-equivalence        PASS   01:19:27     0.5
eco1-base-equivalence-bad    PASS   01:19:56     0.1
eco1-base-floorplan          PASS   01:20:05     0.5
eco1-base-util               PASS   01:20:34     0.1
eco1-base-clock-tree         PASS   01:20:40     1.9
eco1-base-scan               PASS   01:22:37     0.1
eco1-base-reset              PASS   01:22:46     0.0
views-eco1-base              PASS   01:22:47     2.0
check-views-eco1-base        PASS   01:24:49     2.0
eco1-reduced                 PASS   01:26:47     0.9
signoff-eco1-reduced         PASS   01:27:40    20.5
eco1-reduced-equivalence     PASS   01:48:12     0.4
eco1-reduced-equivalence-bad PASS   01:48:38     0.1
eco1-reduced-floorplan       PASS   01:48:47     0.2
eco1-reduced-util            PASS   01:49:02     0.1
eco1-reduced-clock-tree      PASS   01:49:08     1.6
eco1-reduced-scan            PASS   01:50:41     0.1
eco1-reduced-reset           PASS   01:50:47     0.0
views-eco1-reduced           PASS   01:50:48     1.8
check-views-eco1-reduced     PASS   01:52:33     1.7
bench-assertions             PASS   01:54:16     1.6
bench-assertions-bad         PASS   01:55:54      --
============================ ====== ======== =======

An earlier start of the release, from commit bcf2bfa, was stopped by hand
after the base's part had passed, because a dry run of CI on the same commit
failed the early sign-off of csi_reduced and both ECO levels. On the netlist
before scan the clk_cfg flops have no scan enable, so the shift-mode bounds on
scan_en into them named nothing::

    fail read/shift: constraints/csi.sdc:169, constraints/csi.sdc:171: no valid objects specified for -to

Those bounds now apply only where the enables exist (commit 957b3db), which
changes nothing on the scan netlists, and the release was started again from
that commit. A second CI dry run on 957b3db, in a fresh clone with an empty
HOME and NUM_CORES=4 beside the release, passed in 23.7 minutes.

Figures
-------

=============================== ========== =========== ========== ===========
figure                          csi        csi_reduced csi_eco1   csi_reduced
                                                                  _eco1
=============================== ========== =========== ========== ===========
setup slack, func SS            +32.1 ps   +32.1 ps    +32.1 ps   +32.1 ps
setup slack, shift SS           +4.36 ns   +4.36 ns    +4.35 ns   +4.35 ns
hold slack, worst (FF)          +10.2 ps   +10.3 ps    +9.9 ps    +10.0 ps
port skew, clk_core SS / FF     12.8 /     12.8 /      12.8 /     12.6 /
                                16.3 ps    16.3 ps     17.5 ps    16.2 ps
IR drop VDD (estimate)          1.02%      1.02%       1.02%      1.02%
power, workload TT (estimate)   114.0 mW   114.0 mW    114.0 mW   114.1 mW
cells added / moved             --         0 / 0       63 / 0     62 / 0
nets routed again               --         305         233        227
placed cells                    81,079     81,079      81,135     81,134
die area                        44,327 um2 41,668 um2  44,327 um2 41,668 um2
timed endpoints / exceptions    73,784 /   73,784 /    73,858 /   73,858 /
                                14         14          14         14
=============================== ========== =========== ========== ===========

The records compared (record passed in every run) are runs/signoff.csv. The
figures that scan_en's timing in shift mode moved (timed_endpoints, exceptions,
excepted_endpoints) were renewed there from runs of the sdc, constrained,
exceptions and slack checks with ``--record`` on each layout before the
release; the ECO rows' other figures come from whole sign-off runs of commit
fb29219 (runs/eco1.rst).

Shift mode with scan_en free
----------------------------

Shift mode now leaves scan_en free with the 4 ns budget against both clocks at
10 ns, so its tree, the shift paths and capture at 100 MHz are timed at every
corner. Its worst setup is +4.35 ns at SS (the copy of scan_en counted from
clk_cfg into a lane's scan enable), and its worst hold +9.9 ps at FF, the same
SRAM write-data path as in func mode. The exception table, counted again, is
in constraints/README.rst: 14 exceptions, 28,186 excepted endpoints on the 1.0
layouts (func 168, shift 28,018), most of them the scan_en copies.

Not checked
-----------

The DRC deck ran on the windows that the sign-off command samples, and the
markers of the rules that stock blocks break too were not judged. LVS traced
metal and vias to the cells' pins, since the kit has no device-level deck, and
the SRAMs are black boxes taken as their LEF pins. Power and IR drop rest on
the SRAMs' typical-only views and are estimates.
