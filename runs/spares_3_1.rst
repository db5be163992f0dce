Release 3.1 base: the spare cell fabric
=======================================

Release 3.1 lays out both revisions again with groups of spare cells, so that
later changes can keep the base layers. The RTL is release 3.0's (frozen at
4025ed2), and the lock was copied again and found equal. The fabric, its mix
and its rule are in the specification (Floorplan, Spare cells). This record
covers the first 3.1 layout, which is the one that was signed off.

Fabric
------

``flow/spare_cells.tcl`` runs after global placement, once the chains and the
scan enable tree stand. It takes the logic regions and the units' extents by
query (``scripts/spare_groups.tcl``) and puts 102 groups on a grid of cells at
most 20 um on a side, two groups a cell where a cell overlaps a hot unit.
Legalizing then moves them with everything else. The units' boxes after global
placement were:

::

    spare: hot box register_block   (8.2, 3.9) to (55.4, 57.7)
    spare: hot box report_sequencer (324.8, 32.4) to (331.5, 82.8)
    spare: hot box lane_band        (29.7, 4.0) to (271.1, 97.3)
    spare: hot box estimate_registers (1.4, 10.1) to (31.8, 113.9)
    spare: hot box report_registers (328.4, 30.3) to (331.5, 85.5)
    spare: 102 groups, 150.2 um2

The lane band's box spans most of the south band, since the lanes' cells
spread along it, so the band gets two groups in nearly every grid cell.

======================= ===== ===== ===== ===== ======
cell                    south west  east  under total
                        band  col.  col.  proj.
======================= ===== ===== ===== ===== ======
groups                  63    20    13    6     102
INVx2                   126   40    26    12    204
BUFx4                   63    20    13    6     102
NAND2x1, NOR2x1 (each)  126   40    26    12    204
AOI22x1, OAI22x1 (each) 63    20    13    6     102
XOR2x2                  63    20    13    6     102
SDFHx1                  63    20    13    6     102
TIEHIx1, TIELOx1 (each) 63    20    13    6     102
area (um2)              92.8  29.5  19.1  8.8   150.2
======================= ===== ===== ===== ===== ======

The spare check on the final base layout (``make check-spares-final``)::

    ok   spare_groups           102 groups by region: south_band 63 west_column 20 east_column 13 under_projection 6
    ok   spare_area             150.2 um2 of 12562.6 um2 of cells, 1.20% (bounds 1.0 to 1.6%)
    ok   spare_distance         largest distance from a logic cell to a group 13.4 um (u_coef_buf.gen_layer\[2\].unit_exponents\[29\]$_SDFFE_PP0P_), limit 15.0 um
    ok   spare_inputs_tied      every gate and flop input on its group's tie cells
    ok   spare_outputs_open     no spare output has a load
    ok   spare_flop_clocks      every spare flop on clk_core through the tree's buffers, no clock gate
    ok   spare_flops_unchained  no spare flop in a chain

The same check passes on the placed design in CI and on the reduced revision.
Its planted-fault test (``make check-spares-bad``) removes the west column's
groups, takes the XOR2 out of a group, unties an AOI22 input, puts a logic
input on a NAND2 output, moves a spare flop behind a clock gate and puts
another on scan_en. Each of the six items fails and names the planted cell,
and a missing layout fails too. The DEF carries no dont_touch, so the gates'
dont_touch is set by the flow and not checked there.

The sign-off command needed no entry for the spares: ``structure``,
``constrained``, ``clocks`` and ``equiv`` passed on both grades, with the
102 spare flops as clocked registers that drive nothing.

SRAM clock gates
----------------

The gate placement now counts a partial blockage at its own density, so a gate
may sit under one as long as the fixed cells there stay within it. The two
gates that 3.0 placed far from their SRAMs came back:

============================== =========== ===========
SRAM clock gate                3.0         3.1
============================== =========== ===========
coefficient set 0, narrow      38 um       9.2 um
projection buffer              35 um       2.1 um
the other 13                   1.9-2.2 um  1.9-2.2 um
============================== =========== ===========

The narrow 256x32 of set 0 is the upper one of the stacked pair, and its clock
pin lies 9.2 um from the nearest free row position, as in release 2.0.

Before and after
----------------

Both layouts were timed by the sign-off command; the clock figures come from
``scripts/check_clock_tree.tcl`` on both final DEFs.

================================== ================ ================
figure                             3.0 (b5)         3.1
================================== ================ ================
setup at 1.0 GHz, SS               +174.1 ps        +170.3 ps
setup at 833 ps, SS                +7.1 ps          +3.3 ps
hold, worst corner (FF)            +3.1 ps          +5.9 ps
power at 1.0 GHz, TT (goal 85)     71.63 mW         70.47 mW
power at 1.2 GHz, TT (goal 102)    85.42 mW         84.03 mW
leakage                            2.10 mW          2.05 mW
IR drop, 1.0 / 1.2 GHz             0.62% / 0.74%    0.62% / 0.73%
clk_core mean latency, SS          441.4 ps         433.0 ps
clk_core skew, SS                  73.0 ps          56.2 ps
SRAM clock pins, SS                417.4-489.1 ps   427.3-464.1 ps
regions (south, west, east,        67.0, 59.6,      66.7, 63.1,
under projection)                  65.0, 52.8%      67.1, 55.8%
SLVT share                         15.7%            9.7%
cell area                          12,403 um2       12,563 um2
placed cells                       84,615           87,284
wire length                        669,639 um       703,096 um
================================== ================ ================

The setup margin at 833 ps is thinner than 3.0's. The worst path is now the
estimate port, est_valid into ``u_capture.overrun`` at +3.3 ps. The report
port path of 3.0, rpt_ready into ``u_report_seq.frame_state[1]``, is at +7.1 ps
as before, and the next paths are +9.5 ps (``u_capture.b_low[29]`` to
``c_power[25]``) and +9.6 ps (rpt_ready into ``frame_state[0]``). Both port
paths run from the port's budget to a register whose clock arrives near the
mean, and they moved by up to 35 ps between the 3.0 trials, so we did not lay
the base out again for them: +3.3 ps is over the 30 ps uncertainty that the
check already subtracts. The fullest region is the east column at 67.1%,
against 70%.

Reduced revision
----------------

The reduced stage cut the 3.1 base as before: 0 cells added, moved or removed,
1 resized, and 146 nets routed again by the sign-off command's count (139 by
the stage's own). The revision check, utilization (58.6% in the reduced
outline, against the 56% floor), spare check, scan shift, reset simulation
and the proof against the base (58,438 points, scan free) pass.

Sign-off
--------

Each configuration ran once in full with ``--record`` on these layouts, two at
a time at 7 threads, the second started about 7 minutes after the first:

::

    SIGNOFF PASS csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csi_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csi_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csi_reduced_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================== ========== ========== =========== ================
figure                             csi        csi_fast   csi_reduced csi_reduced_fast
================================== ========== ========== =========== ================
setup, func, SS                    +170.3 ps  +3.3 ps    +171.5 ps   +4.5 ps
hold, worst mode and corner (FF)   +5.9 ps    +5.9 ps    +5.9 ps     +5.9 ps
port skew, worst mode and corner   54.2 ps    54.2 ps    54.2 ps     54.2 ps
power at the workload, TT          70.47 mW   84.03 mW   70.47 mW    84.03 mW
static IR drop, VDD                0.62%      0.73%      0.62%       0.73%
================================== ========== ========== =========== ================

An earlier whole run of csi_fast on the same layout, without ``--record``,
passed every check but ``record``, whose figures were still those of 3.0
(wire length 703,096 um against 669,639 um recorded). It ran alone at 7
threads in 28 minutes, and the machine's memory in use peaked at 22.4 GB,
early in the run, where several checks run side by side. Two runs side by side,
started 7 minutes apart, peaked at 37.5 GB of the 47 GB, so the release may run
two configurations at a time that way.
