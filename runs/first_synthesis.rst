First synthesis and the lane count
==================================

The first synthesis of the whole design sets LANES. We synthesized csi_top at
the slow corner (SS, RVT, LVT and SLVT allowed, scan flops barred until the
swap) with the project's synthesis script at 1.0 GHz, once with LANES = 8 and
once with LANES = 4, on the RTL of commit 33ac2f5 with only the package's
LANES changed. Each unit was also synthesized alone with the same libraries
and a 1,000 ps clock, to see where the cells go.

========================= ============ ============
figure                    LANES = 8    LANES = 4
========================= ============ ============
cells, whole design       82,383       65,294
registers                 15,948       13,991
cell area (um2)           30,663       28,376
layout-estimate slack     -12 ps       -15 ps
========================= ============ ============

The planned size is about 52,000 cells, and 65,294 is nearer to it than
82,383, so LANES is 4. Each lane then serves two selected ports in turn, the
array passes take twice the cycles, and the latency goal is held per lane
(report_latency_cycles x LANES / 8). A build at LANES = 8 stays in the
regression to show the 7,500-cycle bound itself.

Cells per unit, synthesized alone:

================ ============ ============
unit             LANES = 8    LANES = 4
================ ============ ============
csi_lane (each)  5,004        6,092
csi_mac_array    39,578       25,918
csi_capture      7,181        7,181
csi_delay_sel    6,304        6,304
csi_coef_buf     6,322        6,322
csi_quant        5,482        5,482
csi_ctrl         4,685        4,682
csi_regs         3,217        3,217
csi_port_sel     1,444        1,444
csi_dft_weight   1,389        1,389
csi_report_seq   1,230        1,230
csi_chan_buf     808          808
csi_cfg_bridge   243          243
csi_proj_buf     10           10
================ ============ ============

The lanes, the capture unit and the coefficient buffer are well over the
plan's estimates. The plan did not count that every ASAP7 flop with a usable
scan twin has an inverted output, so most registers cost two cells, nor the
second 128-bit word buffer in each lane that lets the next unit's word arrive
while the current one is used. A 4-lane lane holds two ports' words, which is
why it is larger than an 8-lane one.

Both estimates miss the clock by 12 to 15 ps on one path, from the core reset
synchronizer through the reset net to the gated rpt_valid output. That net
drives every core register, so its buffering is left to placement.
