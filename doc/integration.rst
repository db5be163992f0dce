Integration notes
=================

Bushbaby-CSI is delivered as one flat hard block. This page is for the chip
team that places it: what it needs at its pins, how it is timed, and what it
hands over. Port behaviour and the registers are in the interface document.

Placement and pins
------------------

The block is a rectangle about 2.5 times as wide as tall, with its SRAMs in a
row along the north edge and logic along the south. Estimates enter on the west
edge and reports leave on the east edge, so the channel estimator should sit to
the west and the UCI encoder to the east. The register port is on the north
edge over the west end and the scan pins over the east end. Clocks and resets
are near the middle of the south edge.

The north strip of 6% of the height holds no cells, so that the reduced
revision can give it up to the beam-management block. In that revision the
north pins move down by the strip's height with their order and x offsets
kept, and the west, east and south pins stay where they are.

Clocks and resets
-----------------

========== ========= ========================================================
pin        period    notes
========== ========= ========================================================
clk_core   1.0 ns    the block balances its own tree from this pin
clk_cfg    4.0 ns    asynchronous to clk_core; 10 ns in scan shift
rst_core_n --        active low, asserted asynchronously; at least 16
                     clk_core and 4 clk_cfg cycles with both clocks running
rst_cfg_n  --        the same
========== ========= ========================================================

Both clocks must run while a reset is asserted. Each reset clears only its own
domain, so the resets may come from different sources.

Timing budgets
--------------

The block is timed with these budgets at its pins, measured from the mean
arrival of the clock at the block's registers. The driving cell assumed on every
input is BUFx2, and every output drives 4 fF.

=========== ======== ============== ==============================================
ports       clock    budget         reason
=========== ======== ============== ==============================================
est_*       clk_core 450 ps each way estimator's wire
rpt_*       clk_core 550 ps each way the encoder sits farther off
cfg_*       clk_cfg  1.6 ns each way register port
scan_*      --       4 ns each way  shift mode only
=========== ======== ============== ==============================================

The top level must meet the other half of each budget on its side. The
register port crossing is inside the block, so the top needs no exception
between clk_core and clk_cfg for these pins.

Test
----

Scan has 16 chains on clk_core and one on clk_cfg (chain 16). In shift mode
scan_mode and scan_en are high and both clocks run at 10 ns. scan_mode takes the
reset pins around the reset synchronizers, so the tester controls reset during
shift. scan_en and scan_mode must be tied low in functional use.

Power
-----

The block's supply pins are its M8 and M9 straps, VDD and VSS. Signal routing
stays on M1 to M7, so the top may route over the block on M8 and above only
where it does not touch the supply straps. The static IR drop limit of 3% per
rail is taken with the SRAMs at 3.0 mW (256x128), 1.2 mW (256x32) and 2.5 mW
(64x256). The top's own drop adds to the block's, so the chip's limit has to
leave the block its share.

Hand-off views
--------------

The views for integration are GDS, a LEF abstract, Liberty timing views for the
slow and fast corners, the final netlist, SPEF and the SDC of each mode. They
are built from the routed database, so none exists until the block is routed,
and they are never kept in the repository.
