Bushbaby-CSI specification
==========================

Bushbaby-CSI turns the channel estimates of one CSI-RS occasion into one Type II
port-selection CSI report. Estimates arrive on a 128-bit valid/ready stream, one
beat per port and frequency unit. The block picks the strongest window of ports,
combines each selected port into up to four layers with programmable receive
combiners, projects the result onto DFT delay vectors, keeps the strongest delays
and coefficients, and sends the quantized report to the UCI encoder on a 64-bit
valid/ready stream. A request/acknowledge register port on its own clock carries
the configuration.

The block is one flat hard macro in ASAP7. Everything except the clk_cfg side of
the register bridge runs on clk_core, at 1.0 GHz or 1.2 GHz by speed grade. The
ports, registers and report format are in :doc:`interface`. This document defines the function bit-exactly,
so the reference model and the RTL must agree on every report word.

Notation
--------

============ ========================================= ==========================
symbol       meaning                                   range
============ ========================================= ==========================
P            CSI-RS ports in the report                4 to 32, even
N3           frequency units                           1 to 38
L            selected ports per polarization           1 to 4, L <= P/2
d            port-window stride                        1 to 4, d <= L
R            rank (layers)                             1 to 4
M            delays kept per layer                     1 to 16 for R <= 2,
                                                       1 to 4 for R >= 3
W            delay-window length                       M to min(2M, N3)
K0           coefficients kept per layer               1 to 2LM
w[l][a]      receive combiner of layer l, antenna a    16-bit I and Q
============ ========================================= ==========================

All arithmetic is on two's complement integers. ``x >>> s`` is an arithmetic
shift right (rounds toward minus infinity). ``sat10(x)`` clamps to -512..511.

Normal operation
----------------

Software writes the configuration fields and the 16 combiner weights into shadow
registers and then writes the commit register. The commit checks all ranges
together, and it checks that every shadow register has been written since the
last core reset. If both hold, the whole set, weights included, is copied to
the active configuration and the block becomes configured. Otherwise the old
active set is kept and the sticky ``commit_error`` bit is set.

A report starts with the first estimate beat after the previous report ended (or
after a core reset). The report takes the active configuration at that beat, so
no later write or commit changes a report in flight. Beats arrive unit-major:
unit 0 of ports 0 to P-1, then unit 1, and so on, P x N3 beats in all, and the
last one carries ``est_last``.

For each accepted report the block runs these steps.

1. Capture. Beat b (b = u P + p) is written to word b of the free channel-buffer
   half, and its power is added to the sum of port p.
2. Port selection. The window offset with the most power is chosen.
3. Combine. The 2L selected ports are combined into R layers per unit, and each
   layer-unit word is normalized and written to the coefficient buffer.
4. Energy and delay selection. For each layer the coefficients are projected
   onto all N3 delays, the energy per delay is summed over ports, and the best
   window start and the M strongest delays in it are chosen.
5. Reprojection. The coefficients are projected again onto the chosen delays,
   and the results are written to the projection buffer.
6. Quantization and sending. Each layer's projections are reduced to a
   strongest-coefficient index, a reference amplitude, a bitmap and 3-bit
   amplitudes with 16-PSK phases, and the report is packed into 64-bit words.

Up to three reports are live at once: one being sent, one in the array, and one
being captured.

Function
--------

Estimates
~~~~~~~~~

Beat (u, p) gives ``h[p][a][u]`` for antennas a = 0 to 3. The real part is
``est_data[32a+15:32a]`` and the imaginary part ``est_data[32a+31:32a+16]``, both
signed 16-bit.

Port power
~~~~~~~~~~

``S[p] = sum over u < N3 and a < 4 of (I^2 + Q^2)``, an exact unsigned sum of
at most 39 bits.

Port selection
~~~~~~~~~~~~~~

Ports 0 to P/2-1 are the first polarization and P/2 to P-1 the second. With
``H = P/2`` there are ``ceil(H/d)`` window offsets m, each scored as

``score(m) = sum over i < L of ( S[(m d + i) mod H] + S[H + (m d + i) mod H] )``

The offset with the highest score is chosen, the lowest m on a tie. The selected
ports are numbered k = 0 to 2L-1:

* ``sel[k] = (m d + k) mod H`` for k < L,
* ``sel[k] = H + (m d + k - L) mod H`` for L <= k < 2L.

Example: P = 8, L = 2, d = 1 gives H = 4 and offsets 0 to 3. Offset 3 selects
ports 3, 0, 7 and 4, because the window wraps within each polarization.

Combine
~~~~~~~

For layer l < R, selected port k < 2L and unit u < N3::

    c[l][k][u] = sum over a < 4 of conj(w[l][a]) * h[sel[k]][a][u]

computed exactly: the real part is ``sum(wI hI + wQ hQ)`` and the imaginary part
``sum(wI hQ - wQ hI)``, each a signed 35-bit value (its magnitude never exceeds
2^33).

Coefficient normalization
~~~~~~~~~~~~~~~~~~~~~~~~~

Each layer-unit word holds the 2L coefficients of one (l, u) with its own block
exponent, so a weak layer or a weak unit keeps its full 10-bit precision. For a
signed value x, let ``nb(x)`` be the bits of its shortest two's complement form
(nb(0) = nb(-1) = 1, nb(511) = nb(-512) = 10, nb(512) = 11). Over the 4L real and
imaginary parts x of the word::

    e[l][u] = max(0, max(nb(x)) - 10)                       (0 to 25)
    mant(x) = x                                   if e = 0
            = sat10((x + 2^(e-1)) >>> e)          otherwise

The layer exponent is ``emax[l] = max over u of e[l][u]``.

DFT weights
~~~~~~~~~~~

The weight for unit u and delay t is ``D(u, t) = exp(-j 2 pi u t / N3)`` in
16-bit fixed point, formed from a phase index and a quarter-wave table::

    phi  = (u t) mod N3
    Q    = floor((2^25 + N3) / (2 N3))               round(2^24 / N3)
    A    = ((phi Q + 2^13) >> 14) mod 1024            angle in 1/1024 turns
    T[i] = round(32767 sin(pi i / 512)),  i = 0..256  (T[256] = 32767)

With ``q = A >> 8`` and ``r = A mod 256``, the cosine C and sine S of
``2 pi A / 1024`` are

=== ============ ============
q   C            S
=== ============ ============
0   T[256 - r]   T[r]
1   -T[r]        T[256 - r]
2   -T[256 - r]  -T[r]
3   T[r]         -T[256 - r]
=== ============ ============

and ``D = C - j S``, so ``DI = C`` and ``DQ = -S``.

Projection
~~~~~~~~~~

For layer l, selected port k and delay t::

    pr(u) = mI DI - mQ DQ            (m = mant(c[l][k][u]), D = D(u, t))
    pi(u) = mI DQ + mQ DI
    shift = emax[l] - e[l][u]
    y[l][k][t] = sum over u of (pr(u) >>> shift) + j (pi(u) >>> shift)
    y16 = y >>> 16                   (each part; fits 16 bits, |y16| <= 19456)

The energy pass and the reprojection both use this definition, so the
reprojected values are exactly the ones whose energy chose the delays.

Delay selection
~~~~~~~~~~~~~~~

The energy of delay t in layer l is
``E[l][t] = sum over k < 2L of (y16r^2 + y16i^2)`` (33 bits unsigned). The delay
window is cyclic, because the DFT is periodic in N3. For each start
s = 0 to N3-1::

    WE(s) = sum over i < W of E[l][(s + i) mod N3]

The window start ``s[l]`` is the s with the largest WE(s), the lowest s on a tie.
Within that window the M delays with the largest E are chosen. On equal energy
the lower delay index t wins (the index itself, not its offset in the window). The chosen delays are reported and reprojected as
window offsets ``o[l][j] = (t - s[l]) mod N3`` in ascending order, j = 0 to M-1,
so delay ``t[l][j] = (s[l] + o[l][j]) mod N3``. A receiver decodes the delays the
same way.

Example: N3 = 38, W = 8 and equal energy at delays 36, 37, 0 and 1 only. The
windows from 32 to 36 all hold the four delays, so s = 32, and with M = 4 the
offsets are 4, 5, 6 and 7.

Quantization
~~~~~~~~~~~~

Each layer has 2LM coefficients, numbered ``n = 2L j + k`` (delay-major), with
``(yI, yQ) = y16[l][k][t[l][j]]``. For each coefficient::

    p(n)   = yI^2 + yQ^2
    key(n) = 0                         if p = 0
           = 4 e + f + 1               otherwise, e = floor(log2 p),
                                       f = the two bits below the leading one
                                       (zeros below bit 0, so key(2) = 5)
    pol(n) = 0 if k < L, else 1

The key is a power in quarter octaves (0.75 dB steps), from 0 to 120.

* Strongest coefficient n*: the largest key, the lowest n on a tie.
* Polarization maxima kmax[0] and kmax[1]: the largest key in each.
* Threshold T: the largest t in 1 to 127 with at least K0 coefficients of
  key >= t, or 0 if there is none.
* Kept coefficients: key(n) > 0 and either key(n) > T, or key(n) = T and fewer
  than ``K0 - count(key > T)`` coefficients with key = T come before n.
  KNZ is the number kept. n* is always kept unless every key is 0.
* Amplitude of a kept n other than n*:
  ``amp(n) = min(7, (kmax[pol(n)] - key(n) + 2) >> 2)``, in 3 dB steps below the
  strongest of its polarization.
* Reference amplitude of the polarization that does not hold n*, with
  ``k' = kmax[1 - pol(n*)]``: ``ref = 15`` if k' = 0, else
  ``min(15, (key(n*) - k' + 1) >> 1)``, in 1.5 dB steps.
* Phase: q(n) is the 16-PSK sector of (yI, yQ), and the reported phase is
  ``(q(n) - q(n*)) mod 16``.

The sector comes from comparisons only. With ``ax = |yI|`` and ``ay = |yQ|``:

* if ay <= ax: s = 0 if ``65536 ay < 13036 ax``, else 1 if
  ``65536 ay < 43790 ax``, else 2;
* otherwise: s = 4 if ``65536 ax < 13036 ay``, else 3 if
  ``65536 ax < 43790 ay``, else 2;
* q = s for yI >= 0, yQ >= 0; 8 - s for yI < 0, yQ >= 0; 8 + s for yI < 0,
  yQ < 0; (16 - s) mod 16 for yI >= 0, yQ < 0.

13036 and 43790 are tan(pi/16) and tan(3 pi/16) times 65536, rounded.

Report
~~~~~~

The report format is in :doc:`interface`. Its fields are the values above, in
the order header, then for each layer l = 0 to R-1: s[l], the M offsets, n*,
KNZ, ref, the bitmap and, for each kept n other than n* in ascending order, amp
and phase.

Configuration and contexts
--------------------------

The commit copies the shadow set to the active set only when every range in the
notation table holds and every shadow register has been written since the last
core reset (see Configured flag). A report's context takes the active set, weights included,
at the edge that accepts its first beat. A commit executed at that same edge
takes effect one cycle later, so that report gets the old set.

The block has three report contexts.

========== ================================================ =====================
context    holds                                            freed when
========== ================================================ =====================
capture    configuration, weights, channel-buffer half      handed to the array
array      configuration, weights, half, selected ports,    reprojection ends
           offset m, window starts, chosen delays,
           coefficient set, block exponents
send       configuration, offset m, window starts, chosen   last word is accepted
           delays
========== ================================================ =====================

Every result that a report sends lives in its own context until its last word
has left, so a stalled encoder never lets the next report change the report
being sent. The next report's reprojection waits for the projection buffer,
which is freed with the send context.

Configured flag
~~~~~~~~~~~~~~~

A core reset clears the configured flag, and a successful commit sets it. A
report whose first beat arrives while the flag is clear is accepted beat by beat
and discarded at its ``est_last``, and the sticky ``unconfigured`` status bit is
set. Shadow and active registers reset to P = 32, N3 = 38, L = 4, d = 1, R = 4,
M = 4, W = 8, K0 = 32 and all weights zero.

Each of the 18 shadow registers (SHAPE, SELECT and WEIGHT0 to WEIGHT15) has a
written flag. A write to the register sets it, and a core reset clears it. A
commit succeeds only while all 18 flags are set, so after a core reset software
must write the whole shadow set again before it commits. Reset values, or a mix
of reset values and values written before the reset, therefore never reach the
active set, and never produce a report. The flags stay set after a successful
commit, so a later change of one field needs only that register and a commit.

Two sequences show the rule at work.

* A commit is executed, and rst_core_n is asserted before cfg_ack rises. The
  bridge presents the commit again after the reset, on the reset state. No flag
  is set, so the commit is refused, and cfg_ack then rises with STATUS reading
  0x001 (``commit_error``, not configured) and ACTIVE_SHAPE reading the reset
  value 0x0414_2620. The next report is discarded, which sets ``unconfigured``
  (STATUS 0x005) and counts one discarded report in COUNT.
* SHAPE and SELECT are written, the core is reset, and the weights are written
  and committed. SHAPE and SELECT were not written after the reset, so the
  commit is refused in the same way.

Busy flag
~~~~~~~~~

STATUS bit 9, ``busy``, is 1 while any report is in the block. A report enters at the edge that accepts its first beat and leaves at the
edge that accepts its last report word, or, if it is dropped or discarded, at
the edge that accepts its ``est_last``. Up to three reports can be in the block
at once, one in each context, and one report holds both the array and the send
context while it is reprojected. So when one report leaves and the next enters
at the same edge, busy stays 1, and a dropped one-beat report never sets it.

busy is a function of registers of the three contexts: capture from the first
beat to the handover or the drop, the array while u_ctrl is not idle, and the
send context until the edge that accepts the last word. A core reset cuts every
report, so busy reads 0 after it. A clk_cfg reset alone changes no core state
and leaves busy as it is. A STATUS read returns busy as it was before the events
of the edge at which the read executes, as for COUNT.

Software that wants to stop clk_core or assert rst_core_n first stops the
estimate stream, then polls busy until it reads 0. Polling alone is not enough,
because a read result is some clk_cfg cycles old when it arrives, and a beat
accepted meanwhile starts a report. An estimator that stops in mid-report,
without ``est_last``, leaves capture inside that report, so busy stays 1. If
busy still reads 1 after the latency bound with the stream stopped (7,500
cycles at 8 lanes, 15,000 as built), software resets the core anyway.

Errors
------

=============================== ============================================
event                           response
=============================== ============================================
commit with a field out of      active set kept, ``commit_error`` set
range, or with a shadow
register not written since the
core reset
report with count != P x N3     report dropped at est_last, ``frame_error`` set
beats past P x N3               accepted, not written (no half is overrun)
report while unconfigured       report discarded at est_last, ``unconfigured``
                                set
=============================== ============================================

A report that starts while the block is not configured sets only
``unconfigured``, whatever its count. A dropped report frees its half at once and
costs no array time. Framing always recovers at the next ``est_last``. After a
core reset the block is not configured, so reports are discarded until software
commits again, and an estimator that resumed in mid-report then costs no more
than the one report that was cut.

Flow control and cycle budget
-----------------------------

The MAC array is the bottleneck, so its passes run back to back. With 8 lanes
and P = 32, N3 = 38, R = 4, L = 4, M = 4, W = 8:

================= =============================================== =======
pass              work                                            cycles
================= =============================================== =======
port selection    16 offsets after the last sums settle           about 24
combine           16 products per lane per unit                   608
energy            R N3 N3 products per lane                       5,776
last delay select runs after the last energy pass                 about 80
reprojection      R M N3 products per lane                        608
quantize and send last layer, then about 21 words                 about 150
total                                                             about 7,250
================= =============================================== =======

csi8, the 8-lane derivative, measures 7,234 cycles for this report in its
workload run. With LANES = 4, as built, each lane serves two selected ports in turn and the
array passes take twice as long (about 14,100 cycles for this report), so the
latency bound is held per lane, as report_latency_cycles x LANES / 8. Earlier layers' delay selections overlap the next layer's energy
pass, and earlier layers' quantization overlaps the next layer's reprojection.

Capture holds ``est_ready`` low only in these three cases:

* from a report's last beat until that report has been handed to the array or
  dropped, so the port sums are read before the next report restarts them;
* on the beat with index P x N3 - 1 (known from the count) until the array is
  within the port-selection time of finishing the report ahead (a report that
  started unconfigured never waits);
* while the core is in reset.

So every rank-4, 32-port report leaves within 7,500 cycles (8 lanes) of its
last beat at any arrival rate, est_valid held high included, and the array finishes one report
about every 7,100 cycles. The latency is counted from the edge that accepts the
beat with est_last to the edge that accepts the word with rpt_last, with
rpt_ready held high. The bound is stated at 8 lanes, so a 4-lane build is held
to twice the cycles.

Speed grades
------------

The block comes in two speed grades with the same function, outlines, SRAM
places and pins. They differ in the clk_core period and in what follows from it.

===================================== ================ ================
figure                                1.0 GHz          1.2 GHz
===================================== ================ ================
clk_core period, functional mode      1,000 ps         833 ps
clk_cfg period, functional mode       4 ns             4 ns
both clocks in scan shift             10 ns            10 ns
est_* budget, input and output        450 ps           450 ps
rpt_* budget, input and output        550 ps           550 ps
cfg_* budget, input and output        1,600 ps         1,600 ps
left inside the block, est_*          520 ps           353 ps
left inside the block, rpt_*          420 ps           253 ps
SRAM power, each 256x128              3.0 mW           3.6 mW
SRAM power, each 256x32               1.2 mW           1.44 mW
SRAM power, the 64x256                2.5 mW           3.0 mW
SRAM power, all 15                    40.9 mW          49.1 mW
power at the workload, at most        85 mW            102 mW
report latency at 8 lanes, at most    7,500 cycles     7,500 cycles
                                      (7.5 us)         (about 6.25 us)
===================================== ================ ================

The port budgets keep their picoseconds at both grades, because the logic and
wires of the estimator and the encoder do not get faster with this block. What
is left inside the block is the period less the budget and the 30 ps setup
uncertainty, counted from the mean clock arrival. For the report ports at
1.2 GHz that is 833 - 550 - 30 = 253 ps, and for the estimate ports
833 - 450 - 30 = 353 ps. The SRAM powers scale with the clock and are used for
both the static IR drop and the power figure. The power goal of 102 mW is the
same energy per cycle as 85 mW at 1.0 GHz, about 85 pJ. Uncertainties, OCV,
corners, the IR drop limit, the routing layers, the SLVT share and the outlines
are the same at both grades.

With 253 ps left, every port path must be short. rpt_valid leaves from a port
gate flop beside the report pins through one AND gate (see Clocks and resets),
rpt_ready is the last select in front of each flop of the report head, and no
estimate input reaches a clock gate's enable in its own cycle. est_ready keeps
the core synchronizer's output, inside its 353 ps.

One layout per revision serves both grades. It is built with the flow's
constraints at 833 ps, and each grade has sign-off configurations of its own:
csi and csi_reduced at 1.0 GHz, csi_fast and csi_reduced_fast at 1.2 GHz. Each
configuration times the layout, runs the testbench and the workload, and takes
the power at its own period against its own limits. The same layout must
therefore also stay within 85 mW when it runs at 1.0 GHz. Release 2.0 remains
a layout of its own for 1.0 GHz alone.

Clocks and resets
-----------------

========== ======== ======== ==================================================
clock      1.0 GHz  1.2 GHz  clocks
========== ======== ======== ==================================================
clk_core   1.0 ns   0.833 ns everything except the clk_cfg side of the register
                             bridge
clk_cfg    4.0 ns   4.0 ns   request, field and read-data registers of the
                             bridge
========== ======== ======== ==================================================

The clocks are asynchronous to each other. Both run at 10 ns in scan shift.
Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. rst_core_n also has a synchronizer in
clk_cfg. Every other flop, apart from the report port gate described below, has a
synchronous reset from its domain's synchronizer, so it maps to a scan flop. The
clock-gate wrapper ORs the domain reset into the enable, so gated registers are
reset too. In shift mode scan_mode takes the reset pins around the
synchronizers.

Each reset clears its own domain only.

========== ==================================================================
reset      effect
========== ==================================================================
rst_core_n est_ready and rpt_valid fall at once. Contexts, capture, array,
           sequencer, registers and counters clear, and the configured flag
           and the shadow registers' written flags clear. A report being sent
           is cut, and the next report starts with rpt_first. cfg_ack is held
           low in clk_cfg. A request whose acknowledge was not yet delivered
           executes once more after the reset, on the reset state, where a
           commit is refused.
rst_cfg_n  cfg_ack falls at once and the request register clears, so the
           core sees the request fall. The held address, write flag and
           data have no reset and keep their values. Core registers do not
           change.
========== ==================================================================

The minimum length of each reset is 16 clk_core cycles and 4 clk_cfg cycles,
whichever is longer (16 ns at both grades), with both clocks running. That covers the two-flop synchronizers in both
domains (3 cycles of the slower clock) and the round trip of the request and
acknowledge levels, so a handshake in flight is cleared on both sides before
release. A reset may be released in any cycle. The estimate and report ports
accept a transfer from the first cycle after the core synchronizer releases. The
register port registers a request from the second clk_cfg edge after its
synchronizer releases, because a registered copy of that reset gates it.

est_ready is ANDed with the core synchronizer's output, and rpt_valid with a
port gate of its own (rpt_port_open), a flop placed beside the report pins. The
flop is cleared asynchronously by rst_core_n and loads the synchronizer's output
at every clk_core edge, so it falls with the reset at once and rises one edge
after the core leaves reset. No report word can be ready in the core's first
cycle, so the report port behaves as before. For example, an estimate beat held
at the port while rst_core_n rises transfers at the third clk_core edge after
the rise (one edge later if the rise falls within the synchronizer's recovery
window), and the first report word can follow no earlier than a cycle after
that. The gate is not on a scan chain, because the kit has no scan flop with an
asynchronous clear.

We use the gate because the one core synchronizer cannot sit near both port
edges. Its output wire to the far edge alone takes about 200 ps at SS, which
does not fit in the 253 ps of the report ports at 1.2 GHz. With a gate beside the
pins the report port path is a flop, the AND gate and the pin. est_ready cannot
take a flop of its own. Loaded from the synchronizer's output it would open a
cycle after the core and miss the held beat's third edge, and loaded from the
synchronizer's first stage it would give that stage a second load, which a
two-flop synchronizer must not have. Its 353 ps leave room for the
synchronizer's wire to the west edge.

Clock gates
~~~~~~~~~~~

Every SRAM is clocked through a clock gate in its wrapper, enabled by the
SRAM's access enable (the signal on ce_in). A macro therefore sees a clock edge
only in the cycles that read or write it, and between accesses its output holds
the last word read. Wide registers that load rarely are clocked the same way,
through a gate enabled by their load condition. Examples are the lanes' word
buffers, the coefficient exponents and mantissas, and the array and send
contexts. The block has 115 clock gates, 15 of them for the SRAMs.

The capture context is the exception. Its gate is enabled while capture is
neither in a report nor waiting to hand one over, which is decoded from
registers only. The context then follows the active configuration in every such
cycle and holds from the first beat until the handover, so the edge that
accepts the first beat loads the same values as in release 2.0. est_valid
therefore never reaches a gate's enable in its own cycle. Such a path would
have to arrive ahead of the gate's own clock, which runs ahead of the
registers' clock, and that leaves an estimate input too little of its 353 ps.

Gating changes no port's behaviour in any cycle. The test enable of every gate
is scan_en, so gated flops shift like the others. From the first clk_core edge
after the core reset is released, each gated SRAM clock and its enable are
known.

Register bridge
~~~~~~~~~~~~~~~

cfg_req is registered in clk_cfg together with cfg_we, cfg_addr and cfg_wdata.
The held fields load only when a new request is registered and have no reset, so
they are stable whenever the core can sample them. The request level crosses to
clk_core through a two-flop synchronizer. The core executes once per rising edge
of the synchronized level and raises its acknowledge level, with the read data
already in a register. The level crosses back, the read data is captured in
clk_cfg as the acknowledge is delivered, and cfg_ack rises. The level presented
to the core falls once the acknowledge is delivered (below), and the core lowers
its acknowledge. cfg_ack falls once cfg_req has fallen and the lowered
acknowledge has crossed back, so while clk_core is stopped with the core's
acknowledge up, cfg_ack stays high and the next request cannot start.

A clk_cfg flag is set when an acknowledge is delivered and cleared when cfg_req
falls. While it is set the request is not presented to the core, so a core
reset after delivery never repeats the request. cfg_ack falls while the core is
in reset and rises again, with the same read data, when the reset ends, so a
master that missed it still completes the transfer. A master must lower cfg_req
while rst_cfg_n is asserted, because a request that is still high when that
reset ends is taken as a new request. For a write, cfg_rdata returns the
register's value before the write.

A request executes at the fourth clk_core edge after the clk_cfg edge that
registers cfg_req: two edges through the synchronizer, one that takes the held
fields and one that executes. Where the synchronizer resolves late it is one
edge later. A request that runs again after a core reset executes at the
fourth clk_core edge after the core synchronizer releases. A read returns the
state from before that edge's events. cfg_ack rises at the third clk_cfg edge
after the execution edge, one edge later where a synchronizer resolves late. A
request is acknowledged only while clk_core runs, so one made while it is
stopped completes when it runs again.

Units
-----

====================== =========================================================
unit                   job
====================== =========================================================
csi_capture            counts beats, writes the channel buffer, sums port power,
                       holds est_ready, owns the capture context
csi_chan_buf           10 x fakeram_256x128 as two halves of five banks
csi_port_sel           scores the offsets and builds the selected-port list
csi_mac_array          LANES x csi_lane, operand fan-out and dump collection
csi_lane               one complex product per cycle into one accumulator
csi_dft_weight         phase accumulator and quarter-wave table
csi_delay_sel          magnitude squared of the dumps, energy per delay, window
                       and delay choice
csi_coef_buf           2 sets of fakeram_256x128 + fakeram7_256x32, normalizer
                       and block exponents
csi_proj_buf           fakeram7_64x256, word 16 l + j, 8 ports x 16-bit I and Q
csi_quant              keys, threshold search, bitmap, amplitudes, phases
csi_report_seq         bit packer and two-entry skid buffer
csi_regs               register file, commit check, status, core side of the
                       bridge
csi_cfg_bridge         clk_cfg side of the bridge
csi_ctrl               array and send contexts, pass scheduler, ownership of
                       half, coefficient set and projection buffer
csi_top                ports, reset synchronizers, report port gate, output gating
====================== =========================================================

Wrappers hold every SRAM (csi_sram_256x128, csi_sram_256x32, csi_sram_64x256),
clock gate (csi_clock_gate) and synchronizer (csi_sync, csi_reset_sync). Each
SRAM wrapper contains the clock gate of its macro. The interfaces between units
are in :doc:`units`.

Size
----

The array has LANES = 4 lanes. The first synthesis at the slow corner gave
65,294 cells at 4 lanes and 82,383 at 8, and 4 is nearer the plan's 52,000, so
the planned size is now about 65,000 cells before scan, clock tree and repair
(see the run record of the first synthesis). The lanes take about 24,000 of
them, and capture, the delay selector, the coefficient buffer and the quantizer
about 6,000 each.

Floorplan
---------

The die is a rectangle about 2.5 times as wide as tall. The 15 SRAMs stand in
one row along the north side. Above them lie a strip of 6% of the height, which
the reduced revision gives up, and under the strip a band as tall as the core
margin, which becomes the reduced outline's own north margin. Neither holds an
SRAM, row, tap or supply strap, so the reduced outline has the same margins as
the base on every edge. Only signal wires lie in the strip: those of the north
pins and some SRAM read-data nets that the router takes over the SRAM tops,
which the reduced revision routes again. Logic
fills a band along the south side, a column at each end of the row, and the
space under the projection buffer. Estimates enter on the west edge and reports
leave on the east, so capture and the register bridge sit in the west column,
and the sequencer in the east. The lanes spread along the band under the east
end of the channel buffer and the coefficient buffer, with the DFT generator and
the delay-selector gather at their centre. Register port and scan pins are on
the north edge, clocks and resets near the middle of the south edge.

Outlines
~~~~~~~~

Both outlines are fixed from the cell area of the signed-off base, not from
the synthesized area, because scan flops, hold buffers and the clock tree add
about a quarter. The base that first passed sign-off (fourth sign-off run, at
333.936 x 133.65 um) had 12,079 um2 of standard cells and taps, fill and decap
aside. Utilization is that area over the outline's core (the die less a 1.08 um
margin on each edge) outside the SRAMs, which take 19,112 um2.

============================== ================= =================
figure                         base              reduced
============================== ================= =================
die (um)                       333.288 x 133.0   333.288 x 125.02
outline's core (um)            331.128 x 130.84  331.128 x 122.86
core outside the SRAMs (um2)   24,213            21,570
utilization at 12,079 um2      49.9%             56.0%
============================== ================= =================

The reduced outline at 56% needs 12,079 / 0.56 + 19,112 = 40,682 um2 of core.
With the base 2.5 times as wide as tall and the reduced outline 0.94 of its
height, (2.5 H - 2.16) (0.94 H - 2.16) = 40,682 gives H = 133.16 um. The
reduced die must be exactly 0.94 of the base's on the 1 nm grid, so H is a
multiple of 50 nm. We take H = 133.0 um, which puts the reduced core top at
123.94 um, 10 nm above the last of 455 rows, and the width follows from the
area on the site grid (2.16 + 6,132 x 0.054 = 333.288 um). The base comes to
49.9% rather than the plan's 48% because the SRAMs take a fixed 19,112 um2, so
the strip is a larger share of the free core than of the die.

Rows, taps and the power grid end at the reduced outline's core top in both
outlines (the flow's core is 1.08 to 123.93 um high), and the SRAMs are placed
against it. The strip is 7.98 um, so in the base the north margin is 9.06 um.

The SRAM row is 242.25 um wide (ten and two 256x128 macros of 16.72 um, the
stacked 256x32 pair of 8.36 um and the 33.25 um 64x256), and 263.30 um with its
seven pin channels of 3 um. The rest of the core width, 67.82 um, gives two end
columns of 33.91 um. The row spans 39.9 to 123.9 um and the logic band under it
is about 38.8 um tall. The floorplan check holds
every logic region to 70% density.

Release 3.0 keeps both outlines, because the chip's floorplan and the north
neighbour are built around them. The closure at 833 ps (upsizing, threshold
swaps, pipeline registers and hold buffers) must therefore fit in the logic
regions as they are, with none above 70%. The area of each region after clock
tree and hold repair at 833 ps is budgeted before the RTL of 3.0 is frozen,
and where the lane band is short of area we pipeline rather than upsize. The
reduced outline's utilization is still reported against its 56%.

Spare cells
~~~~~~~~~~~

From release 3.1 the layout carries groups of spare cells, so that a later
change can be made in the metal layers alone. A group is one row of cells,
5.454 um long (1.473 um2), with tie cells of its own:

============ ===== ====================================================
cell         count inputs at rest
============ ===== ====================================================
INVx2        2     tied high
BUFx4        1     tied high
NAND2x1      2     tied high
AOI22x1      1     tied high
NOR2x1       2     tied low
OAI22x1      1     tied low
XOR2x2       1     tied low
SDFHx1       1     D, SI and SE tied low, clock on clk_core
TIEHIx1      1
TIELOx1      1
============ ===== ====================================================

The mix comes from ECO 1 and from the design's own gates. ECO 1 needed 18
flops, 17 gates and 7 inverters, and repair added 19 buffers. Its gates were
wide ORs and ANDs (OR5, OR4, OR3, AND5) and three kinds of AND-OR (AO21, AO221,
OAI21). Broken into spare types, the wide gates take about 37 NAND2 and NOR2
and the AND-OR gates about 6 AOI22 or OAI22 with inverters. That is two
two-input gates of each kind and one AOI22 and one OAI22 per flop. The design
has about one inverter per flop and one XOR or XNOR per seven flops, and ECO 1
had none, so a group has two inverters and one XOR2, which a counter or a
compare needs. The buffer and the inverter pair serve as repeaters on long new
nets, since timing after a metal-only change can be repaired only with spare
cells and wires. Each cell has the drive that the design uses most for its
kind (XOR2x2 is also narrower than XOR2x1 in this library), and all are RVT
like the design's flops.

Groups stand on a grid over the four logic regions whose cells are at most
20 um on a side, one group at each cell's centre, so every logic cell has a
group within 14.1 um. Where a grid cell overlaps the register block (u_regs
and u_cfg_bridge), the report sequencer, the estimate or report port logic,
or the lane band (u_mac_array), it holds two groups at its quarter points.
Each unit's extent is the box of the middle 90% of its cells after global
placement. The base then has 102 groups (63 in the south band, 20 in the west
column, 13 in the east column and 6 under the projection buffer), 150.2 um2,
or 1.20% of the cell area, and the fullest region rises from 67.0% to 67.1%.

The spares are created after global placement, once the scan chains and the
scan enable tree stand, and before legalizing and the clock tree. Gates are
dont_touch, with inputs tied and outputs open. A flop's clock pin on a constant
would be an unclocked register to the timer, so each spare flop is clocked
from clk_core ahead of the tree, which balances it like any register. It has
no dont_touch, which would stop the tree builder, and it is in no chain. The
spare check (``make check-spares``) holds the placed and final layouts to these
rules.

The 8-lane derivative csi8
--------------------------

csi8 is a second hard block with the same function, ports, pin sides and order,
clocks, modes, port budgets and SRAMs, built with LANES = 8 for a modem that
needs the latency bound itself rather than per lane. It runs at 1.0 GHz only
and has no reduced revision. Its RTL is rtl/ with one patch that sets
LANES = 8 in csi_pkg (csi8/csi8.patch), which make applies to a copy. Its limits are signoff/csi8.limits.toml, which hold the
latency directly: report_latency_cycles at most 7,500 and lanes at least 8.

====================================== ============== ==============
figure                                 csi (4 lanes)  csi8 (8 lanes)
====================================== ============== ==============
cells after synthesis (1.0 GHz flow)   62,727 at the  76,494
                                       833 ps flow
registers after synthesis              13,887         15,844
worst report of the workload run       14,238 cycles  7,234 cycles
die (um)                               333.288 x 133  338.256 x 135.54
====================================== ============== ==============

The planned size of csi8 is its first synthesis, 76,494 cells (79,997 when the
units are kept as modules, which the count by unit needs; see the run record
of csi8's floorplan). The locked cells setting of 160,000 is twice the plan's
estimate of 80,000. The 7,234 cycles come from csi8's own workload run, 266
under the bound. The 4-lane figure of 7,119 quoted in earlier records was the
4-lane run scaled by 4 / 8, not a measurement at 8 lanes.

Outline
~~~~~~~

The outline is fixed at 56% utilization from the cell area of a trial through
scan insertion, clock tree and hold repair (trial 6, at the plan's estimated
outline of 346.788 x 138.7 um). That trial had 14,399.6 um2 of standard cells
and taps, fill and decap aside. The SRAMs take 19,112 um2, so the core needs
14,399.6 / 0.56 + 19,112 = 44,826 um2. With the die 2.5 times as wide as tall
and 1.08 um margins, (2.5 H - 2.16) (H - 2.16) = 44,826 gives H = 135.42 um.
The core takes whole rows, so H becomes 2.16 um plus 494 rows, 135.54 um, and
the width follows from the area on the site grid.

=============================== ===================
figure                          csi8
=============================== ===================
die (um)                        338.256 x 135.54
die area (um2)                  45,847
core (um)                       336.096 x 133.38
core outside the SRAMs (um2)    25,716
utilization at 14,399.6 um2     56.0%
end columns (um)                36.396
logic band under the row (um)   about 48.4
=============================== ===================

There is no strip, so the SRAM row stands against the core top with the core
margin only, and the north pins land on the die edge over the end columns as
in the base.

Floorplan
~~~~~~~~~

The SRAM row, its order and its pin channels are those of the base. Capture,
the register bridge and the registers sit in the west column, the quantizer
under PROJ, the delay selector at the east end of the band and in the east
column, and the sequencer in the east column. The eight lanes fill the band in
the order of their selected ports, lane 0 furthest west, in slots of 24 um
centred under the span from channel bank 5 to the narrow coefficient SRAMs.
The DFT generator and the array's dump gather stand in a 14 um slot at their
centre, so the coefficient word, the DFT weight and the energy gather each
travel at most half the lanes' span from the middle.

The slots are placement regions during global placement only. Every cell goes
to the region of its unit: registers and other named cells by name, and the
logic between them by the regions of most of its neighbours. The placer keeps
all other cells out of a region, so the channel word's select logic and the
operand fan-out could not reach the lanes while the regions stood, which left
the channel word 1,024 ps short at global placement. After the first global
placement the lane regions are removed and an incremental placement lets those
cells in, with the lanes' order kept. The quantizer's region stays through that
step, so that the east lanes keep out of the room under PROJ. The records of
the trials give the figures.

Revision history
----------------

Release 1.0 had no written flags, and release 1.1 added them as ECO 1.
Release 2.0 gates the SRAM clocks and the clocks of the wide registers that
load rarely, to lower power at the workload. Release 3.0 adds the 1.2 GHz
grade on the same outlines. It adds a port gate beside the report pins, enables the capture context's gate from registers, and makes
rpt_ready the last select in front of the report head. No port behaviour
changes. Release 3.1 adds the spare cells, and STATUS busy as ECO 2 on its
layouts. The layouts after it take busy into rtl/, and cfg_ack no longer
shows again after a core reset once cfg_req has fallen. A STATUS or COUNT read,
or a clear, that executes one clk_core edge after a report event now sees that
event.
