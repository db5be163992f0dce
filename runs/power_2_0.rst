Release 2.0 power recovery
==========================

Release 2.0 gates the SRAM clocks and the clocks of the wide registers that
load rarely, so that the block draws at most the specification's 85 mW at the
workload. Release 1.1's table (``power_1_1.rst``) set the order: SRAM clock
pins first, then registers. Each change below was judged on a routed layout
with a whole sign-off run, and every power figure is the sign-off's
``power_mw`` at TT on the locked workload. ``scripts/power_table.py`` summed
each run by unit and group, and its groups equal the run's own figures to
0.01 mW. The SRAM figures are estimates, because the SRAM views are
typical-only and the fixed power is the specification's.

Runs
----

============================ ========== ======== ======= ======== ========= ============================
run                          commit     power    setup   hold     cell area verdict
                                        (mW)     (ps)    (ps)     (um2)
============================ ========== ======== ======= ======== ========= ============================
release 1.1, base            957b3db    114.05   +32.1   +10.2    12,162    PASS
A, SRAM gating               11aa174    77.96    +22.2   +12.2    12,282    FAIL electrical
B, register gating           8408db2    70.10    +25.8   +5.8     12,507    PASS but for the record
B again, supplies connected  04e9c95    70.10    +25.8   +5.8     12,507    PASS (--record)
C, SRAM clocks balanced      1261c15    69.91    +36.5   +8.6     12,342    PASS (--record)
============================ ========== ======== ======= ======== ========= ============================

Hold is the worst over modes and corners (FF). The record check of runs A and
B failed only because runs/signoff.csv still held release 1.1's figures.

Run A: SRAM clock gating
~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM wrapper drives its macro's clock through an ICGx3 enabled by the
access enable (15 gates, no flops). The SRAMs' Liberty power fell from
42.50 mW to 7.24 mW, and the total from 114.05 mW to 77.96 mW, so this change
recovered 36.1 mW. The channel buffer's ten banks now draw 1.59 mW and the
coefficient sets 5.44 mW, since the projection reads them in most cycles of a
pass.

The sign-off failed on slew at 13 SE pins of lane 1
(``slew/func/SS: 13 pins over; worst ...s2_im[10]/SE 0.3452 ns (at most
0.32)``). The scan_en leaf that drives them spread over 190 um: the tree was
built over the scan stitch's own placement, and the main global placement then
moved its flops. 84 of the 1,024 leaves spread over more than 40 um. The fix
(commit 8408db2) takes the whole tree down after the main global placement and
builds it again over the final places.

Run B: register clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

28 gates over 5,101 flops, each enabled by its register's load condition
(commit 36e7c6a). Sequential power fell from 14.18 mW to 8.30 mW and the clock
tree from 6.20 mW to 4.20 mW, so the change recovered 7.9 mW. Every sign-off
check passed. The placed layout failed our floorplan check
(``FAIL supplies scan_en_0_0_buffer/VDD ...``), because the rebuilt tree's
buffers had no supply connections until the clock tree step made them, and
commit 04e9c95 connects them where they are made. That run gave the same
figures and ``SIGNOFF PASS csi``.

The views check of run B's layout failed on one item, ``liberty SS period
clk_core FAIL least period 976.5 ps in the view, 974.2 ps from the netlist,
allowed 2 ps apart``. We did not trace which path gave the view's figure. On
run C's layout the two agree to 0.1 ps and every views check passes.

Reading run B's clock tree with the sign-off's extraction showed the SRAM
clocks far from balanced. Fed from the net above the nearest leaf buffer,
banks 2 to 5 were clocked 155 ps before the registers' mean arrival
(435 ps at SS) and the other eleven SRAMs 40 to 62 ps after it: that net can be
of any level of the tree, and the gate's own delay is 83 ps against a leaf
buffer's 40. Timing still passed, but an SRAM clocked that early or late
spends margin on one side of every path through it.

Run C: SRAM clocks balanced
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hook now measures each gate with its wire, feeds it from the nearby tree
net whose arrival brings the SRAM pin nearest the registers' mean, measures on
that net and chooses once more (commit 1261c15). With the sign-off's
extraction the SRAM pins arrive at 435.6 to 462.8 ps at SS against a register
mean of 434.9 ps, and at 233.6 to 249.0 ps at FF against 239.4 ps. Fewer hold
buffers were needed (cell area 12,342 um2 against 12,507) and setup gained
10.7 ps. Run C is the release candidate.

Before routing run C we read the placed layout's picture, the global router's
congestion report and the worst paths. The units sit where release 1.1 had
them, with each SRAM's gate on the row under its macro. The global router's
overflow fell from 139 tracks (run B) to 90, in a few gcells of the lane band
around x = 141 to 147 um, which detailed routing cleared with no violation.
The worst setup paths at placement were within the lanes, the quantizer and
capture (logic depth), none through a gate's enable.

The coefficient read keeps its cycle. Slack in ps at SS from a coefficient
SRAM's read data to each lane's operand registers, from
``scripts/timing_paths.tcl`` on each run's extraction:

====== =========== ===== =====
lane   release 1.1 run B run C
====== =========== ===== =====
0      248.7       178.5 215.9
1      285.3       167.9 222.4
2      229.0       225.5 278.2
3      217.6       229.6 267.7
====== =========== ===== =====

Power by group
--------------

In mW. Leakage is a share of the groups, not a group of its own.

=================================== ======= ====== ====== ======
group                               1.1     run A  run B  run C
=================================== ======= ====== ====== ======
SRAMs, Liberty power (estimate)     42.50   7.24   7.23   7.23
SRAMs, fixed power (estimate)       40.90   40.90  40.90  40.90
sequential cells                    14.10   14.18  8.30   8.24
combinational cells                 10.16   9.44   9.47   9.33
clock tree                          6.39    6.20   4.20   4.21
total, power_mw                     114.05  77.96  70.10  69.91
leakage, inside the groups          2.05    2.03   2.02   2.01
=================================== ======= ====== ====== ======

Power by unit, release 1.1 and run C
------------------------------------

In mW, each unit's total over the groups.

================== ======= ======= =======
unit               1.1     run C   change
================== ======= ======= =======
capture               0.79    0.76   -0.03
channel buffer       58.31   31.70  -26.61
port selector         0.42    0.42   +0.00
lane 0                4.50    3.24   -1.26
lane 1                3.80    3.15   -0.65
lane 2                3.83    3.29   -0.54
lane 3                3.78    3.14   -0.64
MAC array control     0.87    0.28   -0.59
DFT weights           0.53    0.58   +0.05
delay selector        1.00    0.99   -0.01
coefficient buffer   21.12   14.04   -7.08
projection buffer     5.32    2.70   -2.62
quantizer             0.85    0.71   -0.14
sequencer             0.31    0.15   -0.16
registers             0.24    0.22   -0.02
control               1.77    0.17   -1.60
resets                0.00    0.00   +0.00
clock tree            6.36    4.14   -2.22
ports                 0.23    0.22   -0.01
------------------ ------- ------- -------
total               114.05   69.91  -44.14
================== ======= ======= =======

Run C by unit and group, as ``scripts/power_table.py`` prints it:

::

    ================== ========= ========= ========= ========= ========= =========
    Unit                SRAM clk  SRAM fix       seq      comb     clock     total
    ================== ========= ========= ========= ========= ========= =========
    capture                 0.00      0.00      0.58      0.18      0.01      0.76
    channel buffer          1.59     30.00      0.10      0.00      0.00     31.70
    port selector           0.00      0.00      0.41      0.01      0.00      0.42
    lane 0                  0.00      0.00      1.17      2.07      0.00      3.24
    lane 1                  0.00      0.00      1.13      2.01      0.00      3.15
    lane 2                  0.00      0.00      1.14      2.15      0.00      3.29
    lane 3                  0.00      0.00      1.15      1.99      0.00      3.14
    MAC array control       0.00      0.00      0.25      0.04      0.00      0.28
    DFT weights             0.00      0.00      0.13      0.45      0.00      0.58
    delay selector          0.00      0.00      0.92      0.06      0.01      0.99
    coefficient buffer      5.44      8.40      0.08      0.10      0.03     14.04
    projection buffer       0.19      2.50      0.00      0.00      0.00      2.70
    quantizer               0.00      0.00      0.68      0.03      0.00      0.71
    sequencer               0.00      0.00      0.14      0.00      0.00      0.15
    registers               0.00      0.00      0.21      0.00      0.01      0.22
    control                 0.00      0.00      0.15      0.02      0.00      0.17
    resets                  0.00      0.00      0.00      0.00      0.00      0.00
    clock tree              0.00      0.00      0.00      0.00      4.14      4.14
    ports                   0.00      0.00      0.00      0.22      0.00      0.22
    ================== ========= ========= ========= ========= ========= =========
    total                   7.23     40.90      8.24      9.33      4.21     69.91
    ================== ========= ========= ========= ========= ========= =========

What is left is mostly the specification's fixed SRAM power (40.9 mW), the
lanes' multiply-accumulate logic (about 8 mW) and the coefficient sets, which
the projection reads in most cycles of its passes. Nothing else was tried.
Runs A to C were judged by their sign-off reports only; they were not rebuilt
from a clean checkout, which the release run does.
