Sign-off runs at the frozen outline
===================================

These are the whole sign-off runs (``signoff run signoff/csi.toml -j 8
--record``) on the base outline fixed at RTL freeze, 333.936 x 133.65 um. Each
rebuilt the layout from the netlist first (``make gds pictures``, under 3
minutes on 8 threads), and each run of the command took about 17 minutes.

First run at the frozen outline (commit 323824a)
------------------------------------------------

An earlier whole run at the trial outline had failed the crossing check, and
we had fixed the reset synchronizers' bypass (commit 6ba47c0). At the new
outline the crossing check then found that chain 16 ended on the acknowledge
synchronizer's first stage::

    fail synchroniser/u_regs.ack_level*: u_regs.ack_level to
    u_cfg_bridge.u_ack_sync.stage1: stage 1 of 2 (u_cfg_bridge.u_ack_sync.stage1)
    must feed one flip-flop of its own clock and nothing else, and feeds
    scan_out[16], u_cfg_bridge.u_ack_sync.stage2

The stitcher tells a synchronizer's first stage by the flop of another clock in
front of its D pin, but csi_sync's stage sits behind its synchronous-reset AND
gate, so it was not seen, and the new placement happened to put it last. The
stitcher and the floorplan check now also know the stage by name, and the
floorplan check reports this fault on the old layout. We stopped that run and
rebuilt.

Second run (commit 323824a plus the rebuilt layout)
---------------------------------------------------

26 checks passed and two failed::

    fail slew/func/SS: 1 pins over; worst u_ctrl.stage[0][11]$_SDFF_PP0_/SE
         0.3833 ns (at most 0.32)
    fail drop/VSS: 3.6041 % (at most 3), 25.2 mV at clkbuf_sram_10
         (264.546, 77.76)

============================ ============ =====================================
figure                       value        note
============================ ============ =====================================
setup slack, func, SS        +45.3 ps     shift mode +5.12 ns
hold slack, worst            +8.0 ps      FF corner, both modes
clock skew / latency         16.7 / 323 ps
clock-pin slew (TT)          26.5 ps      limit 60
DRC, router markers          0, 0
IR drop                      3.60% VSS    limit 3%
power (workload)             112.5 mW     83.4 mW of it the SRAMs
cells (synthesis / placed)   63,946 / 78,969
cell area                    11,907 um2
report latency, 4 lanes      14,238 cyc.  limit 15,000 (7,500 x 8 / 4)
mutants, coverage            90% / 100%,  lines 98.6%, branches 97.9%
============================ ============ =====================================

The slew fault is one scan_en leaf whose 32 flops placement had spread, so
its far SE pin saw 383 ps. Leaves now drive at most 16 SE pins; on a layout
built that way (in a scratch folder) ``--only electrical,slack,crossings``
passed all three. The drop is at the buffer of X1's clock pin, in the corner
under PROJ beside the X1 and PROJ pin channel, midway between two M8 straps
21.6 um apart; at the trial outline the same grid had given 1.7%. The M8 and
M9 straps, which are the supply pins, now stand at a 10.8 um pitch.

Third run
---------

With leaves of 16 SE pins on BUFx4f and the 10.8 um strap pitch (the flow of
commit 323824a with those two changes), ir and drc passed (VSS drop now below
3%) and one SE pin was still 0.7 ps over::

    fail slew/func/SS: 1 pins over; worst u_ctrl.stage[0][11]$_SDFF_PP0_/SE
         0.3207 ns (at most 0.32)

The leaves became BUFx6f (commit d94dc77). A layout built that way in a scratch
folder passed ``--only electrical,slack``.

Fourth run (commit d94dc77)
---------------------------

``SIGNOFF PASS csi: 28 passed``, with frozen, antenna, rebuilt, levels, faults
and record not applicable (the run wrote runs/signoff.csv). The project's own
checks passed on the same layout (``make check-util check-clock-tree
check-scan check-reset check-floorplan``).

============================ ============ =====================================
figure                       value        note
============================ ============ =====================================
setup slack, func, SS        +33.4 ps     shift mode +5.10 ns
hold slack, worst            +13.5 ps
clock skew / latency         14.7 / 343 ps sign-off's figures
clock-pin slew (TT)          27.4 ps      limit 60
port skew                    7.8 ps
DRC, router markers          0, 0
IR drop                      0.85% VDD,   at the 256x32 SRAMs
                             0.81% VSS
power (workload)             113.0 mW
cells (synthesis / placed)   63,946 / 79,577
cell area                    11,994 um2   48.9% of the base core outside the
                                          SRAMs, 54.9% of the reduced one
SLVT                         6.7%         own script
scan                         17 chains    16 of 861 or 862 flops, 1 of 80
============================ ============ =====================================
