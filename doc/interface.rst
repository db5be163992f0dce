Bushbaby-CSI interface
======================

This is what the block shows at its ports and registers. The computation behind
the report is defined in :doc:`specification`.

Ports
-----

======== ============ ====== ===== ========= ====================================
edge     port         dir    width clock     notes
======== ============ ====== ===== ========= ====================================
west     est_valid    in     1     clk_core  estimate beat offered
west     est_ready    out    1     clk_core  beat accepted when both are high
west     est_last     in     1     clk_core  last beat of a report
west     est_data     in     128   clk_core  antenna a at 32a+31:32a, Q above I
east     rpt_valid    out    1     clk_core  report word offered
east     rpt_ready    in     1     clk_core  word accepted when both are high
east     rpt_first    out    1     clk_core  first word of a report (header)
east     rpt_last     out    1     clk_core  last word of a report
east     rpt_data     out    64    clk_core  report word
north    cfg_req      in     1     clk_cfg   four-phase request
north    cfg_we       in     1     clk_cfg   1 for a write
north    cfg_addr     in     8     clk_cfg   register address
north    cfg_wdata    in     32    clk_cfg   write data
north    cfg_ack      out    1     clk_cfg   acknowledge
north    cfg_rdata    out    32    clk_cfg   read data, valid while cfg_ack is high
north    scan_en      in     1     --        shift enable
north    scan_mode    in     1     --        test mode, bypasses reset synchronizers
north    scan_in      in     17    --        chain inputs, chain 16 on clk_cfg
north    scan_out     out    17    --        chain outputs (low in functional RTL)
south    clk_core     in     1     --        1.0 or 1.2 GHz, by speed grade
south    clk_cfg      in     1     --        250 MHz, asynchronous to clk_core
south    rst_core_n   in     1     --        core reset, active low
south    rst_cfg_n    in     1     --        register-port reset, active low
======== ============ ====== ===== ========= ====================================

scan_en and scan_mode must be low in functional operation.

Estimate stream
---------------

A beat transfers at a rising clk_core edge with est_valid and est_ready high.
est_data, est_last and est_valid must hold while est_valid is high and
est_ready is low. Capture holds est_ready low only in the three cases of
:doc:`specification`, Flow control and cycle budget, and it is always low while
the core is in reset. It
can first be high in the cycle after the core reset synchronizer releases, so a
beat held at the port while rst_core_n rises transfers at the third clk_core
edge after the rise. The first beat after a core reset, and the first beat
after a beat with est_last, starts a report. A report whose beat count differs
from P x N3 of its context is dropped. A report that starts while the block is
not configured is discarded.

Report stream
-------------

A word transfers at a rising clk_core edge with rpt_valid and rpt_ready high.
rpt_valid, rpt_data, rpt_first and rpt_last hold while rpt_valid is high and
rpt_ready is low, unless a core reset cuts the report. rpt_valid is low while the core is in reset, even before the first clock
edge, and can first be high two cycles after the core reset synchronizer
releases. It is gated in reset by a flop of its own beside its pins (see Clocks
and resets in :doc:`specification`). A core reset can cut a
report. The encoder must discard any unfinished report when it sees rpt_first,
which marks the first word of every report.

Words are filled from bit 0 upward, and a field that does not fit the rest of a
word continues at bit 0 of the next. A field is placed from its bit 0 upward,
so a split field's low bits end the word and its high bits start the next. Bit
n of the bitmap is the field's bit n. Every layer starts on a new word, and the
last word of each layer is padded with zeros.

Header word
~~~~~~~~~~~

====== =========== =========================================================
bits   field       value
====== =========== =========================================================
7:0    sequence    reports sent since the core reset, modulo 256, from 0
13:8   P           ports
19:14  N3          units
22:20  L           selected ports per polarization
25:23  d           stride
28:26  R           rank
33:29  M           delays per layer
39:34  W           window length
47:40  K0          coefficients kept per layer
51:48  m           chosen port-window offset
63:52  0
====== =========== =========================================================

Layer fields
~~~~~~~~~~~~

For each layer l = 0 to R-1, in this order:

============ ============ ==================================================
field        bits         value
============ ============ ==================================================
start        6            window start s[l]
offsets      5 each, M    chosen delay offsets o[l][j], ascending
strongest    7            index n* of the strongest coefficient
kept         8            KNZ, the number of kept coefficients
reference    4            amplitude of the other polarization
bitmap       2LM          bit n set when coefficient n is kept
amplitude    3 each       for each kept n other than n*, ascending:
phase        4 each       amplitude, then phase
============ ============ ==================================================

A rank-4 report with P = 32, N3 = 38, L = 4, M = 4 and K0 = 32 has 21 words. The
longest report (R = 2, L = 4, M = 16, K0 = 128) has 37.

Registers
---------

cfg_addr selects a 32-bit register. Unused addresses read 0 and ignore writes,
and unused bits read 0.

======= =============== ====== ===========================================
address name            access fields
======= =============== ====== ===========================================
0x00    ID              RO     0x4353_4901
0x01    COMMIT          WO     write with bit 0 set commits the shadow set;
                               reads 0
0x02    STATUS          R/W1C  0 commit_error, 1 frame_error,
                               2 unconfigured (sticky, write 1 to clear);
                               8 configured (read only); 9 busy (read
                               only)
0x03    COUNT           RO     15:0 reports sent, 31:16 reports dropped or
                               discarded (both wrap)
0x04    SHAPE           RW     5:0 P, 13:8 N3, 18:16 L, 22:20 d, 26:24 R
0x05    SELECT          RW     4:0 M, 13:8 W, 23:16 K0
0x06    ACTIVE_SHAPE    RO     active copy of SHAPE
0x07    ACTIVE_SELECT   RO     active copy of SELECT
0x10    WEIGHT0..15     RW     15:0 I, 31:16 Q of w[l][a] at 0x10 + 4l + a
..0x1F
======= =============== ====== ===========================================

SHAPE, SELECT and WEIGHT are shadow registers. Their reset values are given in
the specification, and they read back what was written. The active set changes
only at a successful commit. A commit succeeds when every field is in range and
each of the 18 shadow registers has been written since the last core reset.
Otherwise it sets ``commit_error`` and keeps the active set. After a core reset
software must therefore write SHAPE, SELECT and all 16 weights before it
commits. The written flags and the two sequences that they guard against are
under Configured flag in :doc:`specification`.

Register-port handshake
-----------------------

A transfer is four-phase on clk_cfg. The master raises cfg_req with cfg_we,
cfg_addr and cfg_wdata, which must hold until cfg_ack rises. The block raises
cfg_ack, and for a read cfg_rdata is valid while cfg_ack is high. The master
lowers cfg_req, then the block lowers cfg_ack, and only then may the next
request start. cfg_ack is low while either reset is asserted.

Where requests meet
-------------------

============================================== ===============================
case                                           outcome
============================================== ===============================
commit and a first beat at the same edge       the report takes the old set
two commits                                    each checks the shadow set as
                                               it is at its own execution
STATUS write-1-to-clear and a new error at the the error wins, the bit stays
same edge                                      set
COUNT read and a report event at the same edge the read returns the value
                                               before the event
STATUS read and a first beat at the same edge  busy reads as before the beat:
                                               0 if no report was in the block
STATUS read and the edge that accepts a        busy reads as before the word:
report's last word                             1
shadow write and a commit                      requests are serial, so they
                                               execute in request order
rst_cfg_n during a request                     the request executes at most
                                               once, with the fields as
                                               written, or not at all
rst_core_n before the acknowledge is delivered the request executes again
                                               after the reset
rst_core_n between a commit's execution and    the commit executes again on the
its acknowledge                                reset state and is refused:
                                               STATUS reads 0x001, the active
                                               set keeps its reset values and
                                               the next report is discarded
rst_core_n between shadow writes and a commit  the commit is refused
                                               (``commit_error``) unless every
                                               shadow register was written
                                               again after the reset
rst_core_n after the acknowledge is delivered  the request does not execute
                                               again
============================================== ===============================
