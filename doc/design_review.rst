Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported only faults they could show.
A second reading of the plan against the requirements found five more cases
(SR-1 to SR-5), and a reading of the reduced revision's plan and the hand-off
against the signed-off base as built found eight (RR-1 to RR-8). A reading of
release 1.0 found one functional defect and two hand-off weaknesses (EC-1 to
EC-3), fixed by ECO 1 and in the shift-mode constraints. A reading of the
plan's release 2.0 section against the rest of the plan, the kit's SRAM views
and the sign-off command's help found four faults (PR-1 to PR-4). A reading of
the plan's release 3.0 section and the draft 1.2 GHz limits, with the budgets
and mode changes worked at 833 ps, found two (SG-1 and SG-2). A reading of
the plan's release 3.1 section (spare cells and the metal-only ECO 2) against
the rest of the plan, the sign-off command's help on frozen layouts, the kit's
Liberty and technology LEF and the released 3.0 design found five (MO-1 to
MO-5). Each row gives
the failing case, its severity, the fix that is now in the specification, and
the test or run that covers it. A test named here is a run of the top-level
testbench, listed in the Runs section of the document Top-level testbench,
unless the row says otherwise.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With est_valid held high, the second report waits for the array and
       leaves about 13,000 cycles after its last beat.
     - high
     - Capture holds the beat with index P x N3 - 1 until the array is within
       the port-selection time of finishing the report ahead.
     - workload run: five rank-4, 32-port, 38-unit reports back to back,
       worst latency printed and held to 7,500 cycles at 8 lanes
   * - DR-2
     - The next report's unit-0 beats restart the port sums while the port
       selector is still scoring, so a wrapped best window is missed.
     - high
     - est_ready stays low from a last beat until the report is handed to the
       array or dropped.
     - portsum case: the DR-2 powers sent back to back, offset 14 must win
   * - DR-3
     - Field-by-field range checks leave no legal order of writes for some
       reconfigurations, and a first beat between writes samples a mixed set.
     - medium
     - Shadow registers and one commit that checks all ranges together.
     - reconfig case: rank 2 to rank 4 in several write orders with a first
       beat between two writes, and an illegal commit
   * - DR-4
     - A fixed coefficient shift leaves weak inputs as rounding noise.
     - medium
     - Per-word block exponents (see SR-2).
     - scale case: one channel at full scale and scaled by 2^-8; the model
       test checks that the two reports agree within one quantization step
   * - DR-5
     - Handshake outputs from synchronously reset flops accept a transfer
       during reset.
     - high
     - est_ready and cfg_ack are ANDed with the reset synchronizer outputs,
       and rpt_valid (from release 3.0) with a flop beside its pins that
       rst_core_n clears asynchronously. Each gate closes at once.
     - reset runs: resets at several phases within a cycle during full-rate
       transfers, and with the clock stopped; assertion that valid and ready
       are never both high on an edge in reset
   * - DR-6
     - A core reset in mid-handshake gives an acknowledge with cleared data
       and repeats the request.
     - high
     - cfg_ack held low by the core reset synchronized into clk_cfg, and a
       delivered flag that masks the request until cfg_req falls.
     - core-reset sweep over every core cycle from execution to cfg_ack
   * - DR-7
     - Registers behind clock gates never see the reset.
     - medium
     - The clock-gate wrapper ORs the reset into the enable.
     - four-state reset simulation of the synthesized and final netlists,
       and sign-off's gate simulation from random starts
   * - DR-8
     - A clk_cfg reset clears the held fields while the core samples them.
     - medium
     - Held fields have no reset and load only with a new request.
     - cfg-reset sweep over the core cycles after a request; every shadow
       register read back
   * - DR-9
     - Framing by count never recovers from a cut report.
     - medium
     - est_last closes a report; a wrong count drops it with frame_error.
     - framing case and the core reset at beat 500 with the estimator
       resuming
   * - DR-10
     - The logic band alone cannot hold the logic at the reduced outline.
     - high
     - Two logic end columns, 3 um pin channels, lanes spread over about
       160 um of band.
     - floorplan check in CI: density per region at most 70% (about 52 to
       57% at the frozen outline), and global routing with every overflowed
       edge still holding free tracks
   * - DR-11
     - The lane budget was below its own arithmetic.
     - medium
     - Lanes budgeted at 3,500 to 4,000 cells; LANES chosen from the first
       synthesis, with the latency goal taken per lane.
     - first synthesis at LANES = 8 and 4 (run record of the first
       synthesis): 82,383 and 65,294 cells, so LANES = 4; the 8-lane workload
       run (7,234 cycles) stays in CI
   * - DR-12
     - Outlines fixed from the synthesized area overflow after scan and
       repair.
     - medium
     - Outlines fixed at RTL freeze from a trial run through scan, clock tree
       and hold repair.
     - the outlines were fixed from a full run through scan, clock tree and
       hold repair (12,226 um2, 8.7% over its first placement); the
       utilization script measures every final layout
   * - SR-1
     - With the encoder stalled for 2,500 cycles, the next report's delay
       selection overwrote the window start and delays of the report being
       sent.
     - high
     - Each report keeps its offset, window starts and delays in its own send
       context until its last word is accepted.
     - stall run: rpt_ready held low for 2,500 cycles with reports back to
       back
   * - SR-2
     - One block exponent for all layers rounds the coefficients of a weak
       layer to zero.
     - medium
     - Every layer-unit word is normalized to its own largest value, and the
       projection aligns the words to the layer's largest exponent.
     - weak-layer case, layer 3 combining 24 dB below layer 0
   * - SR-3
     - The delay window was not defined as cyclic, so energy around delay 0
       was split.
     - medium
     - The window is (s + i) mod N3 with starts 0 to N3 - 1 and the lowest
       start winning a tie; the report's decoding rule says the same.
     - wrap case: equal energy at delays 36, 37, 0 and 1
   * - SR-4
     - A core reset during sending joins two reports at the encoder.
     - high
     - New output rpt_first marks the first word of each report, and the
       encoder discards an unfinished report when it sees it.
     - core reset while a report is sent: the cut words match, and the next
       report starts with rpt_first
   * - SR-5
     - After a core reset, reports are captured with a configuration that
       nobody set.
     - high
     - A configured flag, cleared by core reset and set by a successful
       commit; reports that start while it is clear are discarded.
     - framing case (report before any commit) and the core-reset run
   * - RR-1
     - The strip (from 0.94 x 133.65 = 125.63 um) held the base's whole north
       margin, so the reduced outline would have had its SRAM tops and top row
       at its edge and its moved north pins on the end columns' supply straps
       (cfg_req on a VSS strap).
     - critical
     - The core, SRAMs, rows, taps and grid of the base end at the reduced
       outline's core top (0.94 H less the 1.08 um margin), so only the north
       pins' wires cross the strip and the reduced outline keeps a margin on
       every edge.
     - floorplan check, item reduced_margin (fails on a planted row and strap
       in the margin); the revision's own check; routing and LVS in the
       revision's sign-off
   * - RR-2
     - The outlines came from a trial run's 12,226 um2, so at the signed-off
       11,994 um2 the reduced outline reached only 54.9% and a revision that
       may only buffer and resize could not reach 56%.
     - high
     - Both outlines fixed again from the signed-off 12,079 um2 of cells and
       taps: 333.288 x 133.0 um and 333.288 x 125.02 um. Utilization is counted
       in the reduced outline, on each database, as a floor.
     - utilization script on both final layouts (runs/base_relayout.rst, and
       the revision's record)
   * - RR-3
     - The revision's [frozen] table could not keep pins, outline or
       placement, and nothing held the quarter bound on moved cells.
     - medium
     - [frozen] keeps ports, logic, pin order and the clock tree, each with
       its reason, and a goal holds cells_moved to a quarter of the base's
       81,079 standard cells.
     - frozen and goals in the revision's sign-off; the revision's own check
       of SRAM places, pin offsets and shift
   * - RR-4
     - The sign-off's equivalence compares with the pre-scan netlist and
       scan_en held at 0, so a mis-stitched scan net on a rerouted pin would
       pass.
     - high
     - An own proof of the reduced final netlist against the base final
       netlist with scan_en and scan_mode free; scan shift and four-state reset
       simulations on the reduced layout.
     - make equivalence-revision, and equivalence-revision-bad (two scan
       inputs swapped across chains must fail); check-scan-reduced,
       check-reset-reduced
   * - RR-5
     - Views written in one session with both corners and the flow SDC's
       driving cells would give the fast view slow clock-to-output and add the
       clock port's driver to every arc, hiding hold at the top.
     - high
     - One session per corner with that corner's SPEF, from the functional
       SDC without set_driving_cell. The scan arcs of a shift view equal the
       functional ones, so no shift view is shipped.
     - make check-views: port slack of each view within 5 ps of the
       sign-off's; a fast view written with two corners loaded fails it
   * - RR-6
     - The mode files source the shared constraints and the sign-off's helper
       by path, and outside sign-off leave the clocks ideal.
     - medium
     - make views writes each mode's SDC from a session with the tree built,
       clocks propagated, with no source line, installed path or flow-mode
       constraint.
     - make check-views: the shipped SDC in a plain timer with netlist and SPEF
       gives the sign-off's worst setup and hold within 2 ps; ideal clocks fail
   * - RR-7
     - The block's IR share and where the top may route over it were not
       stated, and the notes' M8 claim conflicted with an abstract that
       blocked M8 and M9.
     - medium
     - The abstract leaves M8 and M9 open but for the supply straps, and the
       integration notes give the block's drop, the feed assumed and the share
       of the 3% budget left to the chip.
     - make check-views (LEF obstructions against the database; a fully
       blocked abstract fails); doc/integration.rst
   * - RR-8
     - make signoff stopped at the first failing recipe line and covered only
       the base.
     - medium
     - make signoff runs every part for both revisions, collects the failures
       and fails at the end.
     - the release run (runs/release.rst)
   * - EC-1
     - A commit executed just before a core reset is presented again after it
       and succeeds on the reset shadow set, so STATUS reads 0x100 and a
       32 x 38 frame gives a report with all-zero combiners. A configuration
       split by a core reset commits reset values mixed with new ones.
     - high
     - ECO 1: a written flag per shadow register, cleared by a core reset, and
       a commit succeeds only with all 18 set (18 flops and 17 gates, on both
       routed databases by flow/eco.tcl).
     - commit_reset and reset_bridge runs of the bench (the commit_reset run
       fails on the 1.0 RTL, runs/eco1.rst); in release 1.1 the ECO proofs and
       the sign-off of csi_eco1 and csi_reduced_eco1; from release 2.0 the
       rule is in the RTL and every sign-off's bench runs it
   * - EC-2
     - The sign-off's bench build and the documented local command compile
       the RTL without its assertions, so none is ever evaluated.
     - medium
     - scripts/bench_assertions.sh builds the bench with assertions evaluated
       and plays every run.
     - make bench-assertions in CI; make bench-assertions-bad (a planted
       channel-buffer bank conflict must fail it)
   * - EC-3
     - Both sign-off modes held scan_en constant, so its tree and capture at
       the test clock were timed only in the flow mode, which sign-off does
       not judge.
     - medium
     - Shift mode leaves scan_en free on the scan ports' 4 ns budget, timed
       against each clock whose flops it reaches.
     - shift-mode timing of the sign-off of all four configurations, with the
       exceptions counted again (constraints/README.rst)
   * - PR-1
     - The plan put each SRAM clock gate in its macro's pin-edge channel, but
       the 3 um channels hold no rows, so no gate could be legalized there.
     - medium
     - flow/sram_clock_gates.tcl finds each gate by query and fixes it on the
       free row position nearest its macro's clock pin before global
       placement; after the clock tree each gate is fed at leaf level.
     - make check-floorplan (channels stay keep-outs); make check-clock-tree
       reports each gated SRAM pin's latency and gate-to-pin distance and fails
       an SRAM pin not behind its own gate (tests/cases/util_faults)
   * - PR-2
     - The lock named the 1.0 bench, and the plan kept the 1.0 rule that a
       commit caught by a core reset runs again on the reset state.
     - medium
     - The lock holds the bench as ECO 1 patched it; the written-flag rule is
       in rtl/csi_regs.sv, the specification, the interface and the model.
     - the lock check in CI; the commit_reset run of the locked bench on the
       2.0 RTL and on its netlists (sign-off bench and gate simulation)
   * - PR-3
     - Holding scan_en at 1 in shift mode would leave capture and every gate's
       test enable untimed, and one reference for scan_en would leave the 80
       clk_cfg scan enables without a hold check.
     - low
     - Shift mode keeps release 1.1's plan: scan_en free, timed against each
       clock whose flops it reaches; the copies between the clocks keep their
       bounds, with their reason.
     - shift-mode timing of both revisions' sign-off, with the exceptions
       counted again on the 2.0 layout (constraints/README.rst)
   * - PR-4
     - The power breakdown counted the SRAMs' leakage twice, so its groups did
       not add up to the total.
     - low
     - The power table lists SRAM, sequential, combinational and clock-tree
       groups, with leakage given as a share inside them.
     - scripts/power_table.py, which fails unless its groups equal the
       sign-off's figures (runs/power_1_1.rst, runs/power_2_0.rst)
   * - SG-1
     - At 833 ps the report ports keep 833 - 550 - 30 = 253 ps inside the
       block. est_ready and rpt_valid were ANDed with the one core reset
       synchronizer's output, at least half the die's width (about 167 um)
       from one of the two port edges. About 60 ps clock-to-output, 210 ps of
       buffered wire and 45 ps of AND gate and port buffer make about 315 ps.
       At 1.0 GHz the budget was 420 ps, so release 2.0 never showed it. An
       estimate input that reached a clock gate's enable in its own cycle
       would have about 245 ps.
     - high
     - rpt_valid takes its reset gate from a flop of its own beside its pins
       (rpt_port_open), cleared asynchronously by rst_core_n and loaded from
       the synchronizer's output, so the report port path is a flop, the AND
       gate and the pin. est_ready keeps the synchronizer's output, inside its
       353 ps: a flop of its own would either miss the held beat's third edge
       or load the synchronizer's first stage twice. The
       capture context's gate is enabled from registers only, so est_valid
       reaches no gate's enable in its own cycle, and rpt_ready is the last
       select in front of each report head flop.
     - csi_fast and csi_reduced_fast sign-off, slack and clocks; bench reset
       runs (each reset alone, in mid-traffic, and the first transfer after
       release); reset simulation reset_port_gates, with a netlist whose rpt
       port gate has no clear planted to fail it (tests/cases/reset_faults)
   * - SG-2
     - The outlines are fixed and the floorplan check holds every logic
       region to 70%, which leaves the fullest region of release 2.0 about 7%
       of growth. Upsizing, SLVT, pipeline registers and hold buffers at
       833 ps can add 10% or more in the lane band, where congestion also
       peaks. The plan also fixed the outlines from the signed-off cell area,
       which would have moved the locked die.
     - high
     - The outlines stay those of the 1.0 RTL freeze, because the chip's
       floorplan and the north neighbour are built around them. The area of
       each logic region after clock tree and hold repair at 833 ps is
       budgeted before the RTL of 3.0 is frozen, pipelining is preferred to
       upsizing where the lane band is short, no region goes above 70%, and
       the reduced outline's utilization is reported against 56% as before.
       Release 2.0 remains the smaller 1.0 GHz layout.
     - floorplan check and own utilization check, region densities, on both
       fast layouts; run record area table
   * - MO-1
     - About 100 spare SDFHx1 with the clock pin tied low are register clock
       pins on a constant, which the timer reports as unclocked, and no list
       excuses them, so every configuration fails ``constrained``.
     - high
     - Spares are created after global placement and before the clock tree.
       Each spare flop is clocked from clk_core, balanced by the tree builder,
       with data, scan input and scan enable tied, on no chain and without
       dont_touch. Spare gates keep tied inputs, open outputs and dont_touch.
     - ``constrained``, ``structure`` and ``clocks`` of csi and csi_fast on
       the 3.1 layout (no entry needed); the spare check on the placed and
       final layouts, with six planted faults (make check-spares-bad)
   * - MO-2
     - The register block's read path sits among flops behind 16 weight
       gates and the active-set gate, beside the clk_cfg bridge and its chain,
       so "the nearest leaf and the nearest chain" could clock a new flop from
       a gate or put a clk_core flop in the clk_cfg chain.
     - medium
     - An ECO flop is chosen by clock first and distance second, keeps its
       ungated clk_core clock and joins a clk_core chain. ECO 2 as built needs
       no flop: busy is a function of existing context registers.
     - the ECO 2 bench on the ECO netlists (csi_eco2 and the other three
       configurations); scan shift through every chain and the clock-tree
       check of both ECO layouts; the spare check's flop clock item
   * - MO-3
     - With a rank-4 report in the array, rst_cfg_n alone held 16 ns: the
       plan said busy reads 0 after either reset, where every core register
       is kept through a clk_cfg reset, and clearing it would cross a reset
       into clk_core.
     - medium
     - busy reads 0 after a core reset, and a clk_cfg reset alone leaves it.
     - busy run: rst_cfg_n alone with a report in the array reads busy 1,
       rst_core_n alone reads 0
   * - MO-4
     - A read result is some clk_cfg cycles old when it arrives, and a first
       beat accepted meanwhile starts a report that a clock stop then cuts;
       an estimator that stops without est_last keeps busy at 1 for ever.
     - medium
     - Software stops the estimate stream, then polls busy, and resets the
       core anyway if busy still reads 1 after the latency bound
       (specification, Busy flag).
     - busy run: a read executed at a first beat's edge, a stream stopped in
       mid-report past the latency bound, then a core reset
   * - MO-5
     - The held layers stopped at M7, leaving V7 to M9 unchecked, and a
       tapped net already on V5 to M7 could not be routed again without
       failing them. The proofs compared each revision only with the patched
       RTL and its own 3.1 netlist, so different chain positions in the two
       revisions would pass.
     - low
     - The frozen layers are V5 to M9. A tapped net keeps its wires and gains
       a branch from an M2 to M5 segment. ECO 2 is mapped once on the base
       and its cell list replayed on the reduced revision, whose ECO netlist
       is proved equal to the base's with scan free.
     - ``frozen`` of the four ECO 2 configurations (base_layers and layers
       V5 to M9); the routing stage's own shape comparison, with its planted
       copy; the revision proof of the ECO netlists (make eco2-revision)
   * - CD-1
     - The size check fails only above 1.5 times the cells setting, so a
       setting of twice 82,383 (the first RTL at 8 lanes) lets through about
       three times the netlist that the 3.1 RTL gives at 8 lanes.
     - medium
     - The locked setting is 160,000, twice the estimate of 80,000. The
       specification takes csi8's first synthesis, 76,494 cells, as its
       planned size, and a pending row says that the bar is looser than that.
     - ``size`` of the csi8 run (runs/csi8_first_pass.rst), against the first
       synthesis in runs/csi8_floorplan.rst
   * - CD-2
     - 7,119 cycles "at 8 lanes" was the 4-lane run scaled by 4 / 8, not an
       8-lane measurement, and the margin to 7,500 is 200 to 250 cycles.
     - low
     - The 8-lane figure is csi8's own workload run, 7,234 cycles, and the
       records give the 4-lane figure as 14,238 cycles with the goal's
       scaling named.
     - csi8's bench and goals (bench_report_latency_cycles at most 7,500,
       bench_lanes at least 8) in ``make csi8-function`` and the csi8 run
   * - CD-3
     - A LANES-guarded change in rtl/ would redraw the mutants of the eight
       3.1 configurations and could stop the ECO 2 patch from applying.
     - medium
     - csi8's first pass kept rtl/ at 4025ed2 and applied eco/eco2.patch and
       csi8/csi8.patch to a copy. The register-port mend later changed rtl/
       for every build and took busy into it, so both revisions were laid
       out again, the 3.1 layouts rebuild from commit 3f01541, and csi8's
       copy takes csi8/csi8.patch with the bench's busy run.
     - the 3.1 base rebuilt from this tree to the release's final DEF
       (runs/csi8_first_pass.rst); the mutant draws of the mended RTL for
       csi and csi8, with the survivors of the 3.x and first csi8 draws
       (runs/register_port.rst)
   * - CD-4
     - The east column cannot hold the quantizer, the delay selector and the
       sequencer at 70%: about 2,600 um2 of cells against 2,390.
     - low
     - The quantizer stands under PROJ (a region of its own in global
       placement) and the delay selector at the east end of the band and in
       the east column.
     - the floorplan check's region densities on csi8's trials and final
       layout (east column 63.2% after the tree in trial 7)
