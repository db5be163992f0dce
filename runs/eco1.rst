ECO 1: a commit caught by a core reset
======================================

Release 1.0 has a defect in the register block (design review, EC-1). When
rst_core_n falls after the core has executed a COMMIT but before cfg_ack rises,
the bridge presents the commit again after the reset, and the reset shadow set
is legal, so the block ends up configured with reset values and all-zero
combiners. A configuration sequence split by a core reset commits reset values
mixed with new ones. ECO 1 gives each of the 18 shadow registers a written flag
that a core reset clears, and a commit succeeds only with all 18 set
(specification, Configured flag).

The failure on 1.0
------------------

``make eco1-on-release`` builds the ECO 1 bench against the 1.0 RTL and plays
both cases of the commit_reset run. Both fail on STATUS, which reads 0x100
(configured) where 0x001 (commit_error, not configured) is due::

    FAIL    0.0 s  +test=commit_reset +part=caught +seed=5
          exit status 1: ERROR at 1390.918 ns: commit caught by a core reset 4 clk_core edges after it was registered: register 02 reads 00000100, expected 00000001 (mask ffffffff)
    FAIL    0.0 s  +test=commit_reset +part=split +seed=5
          exit status 1: ERROR at 1358.894 ns: core reset after SHAPE, SELECT and WEIGHT0 to WEIGHT7, commit: register 02 reads 00000100, expected 00000001 (mask ffffffff)

The whole run on the patched RTL passes all its parts: four reset moments
between the commit's execution and its acknowledge, the split sequence, and
each of the 18 registers left out once after a core reset.

The change
----------

The RTL change is in ``eco/eco1.patch`` (csi_regs.sv), together with the
bench's new run and reset_bridge's new expectation. The 16 weight flags sit
behind the weights' own clock gates and load 1 whenever their register is
written, and SHAPE and SELECT have two plain flags. The commit check becomes
``legal & complete``, where complete is the AND of the 18 flags. Synthesis of
the patched RTL gives 13,886 registers (18 more) and 64,353 cells.

The ECO stage (``flow/eco.tcl``) takes each revision's final database onto
the patched netlist. ``scripts/eco_netlist.py`` first gives every register of
the routed netlist its routed cell and its place in the chains, so the netlist
update only adds the patch: 18 flops and 26 cells of logic (17 gates, 7
inverters and 2 tie cells on inputs of two old gates), and it removes 7 gates
that the change left without loads. The stage then:

* makes the 18 flops scan flops (SDFHx1), clocks each from the leaf net of the
  nearest flop behind the same clock source (the weight flags from their
  weight gate's leaf, the other two from a clk_core leaf beside them), and
  takes that flop's scan enable leaf;
* stitches each into the chain with the nearest flop among the chains that are
  shortest at that point, right after that flop, so the 16 clk_core chains
  go from 861 or 862 flops to 862 or 863;
* legalizes only the new cells, every other cell locked (0 moved), routes the
  changed nets again, and repairs by buffering, sizing and threshold swaps
  with the clock nets kept, hold held to 10 ps only on paths that the ECO made.

================================== =============== ===============
figure (ECO stage and sign-off)    csi_eco1        csi_reduced_eco1
================================== =============== ===============
start                              csi             csi_reduced
cells added                        63              62
  of them flops, logic             18, 26          18, 26
  of them slew and hold buffers    12, 7           11, 7
cells removed, resized, moved      7, 3, 0         7, 3, 0
nets routed again (sign-off)       233             227
farthest new cell from a cell it   3.1 um          3.1 um
joins
chains (clk_core)                  862 or 863      862 or 863
================================== =============== ===============

The stage's first layouts, before commit fb29219, padded nothing that met hold, and a
sign-off trial of its logic, timing and layout groups then read hold at FF as
+0.6 ps on the new flags' data pins (the flags
sit behind gated clocks that arrive later than the reset synchronizer that
drives them). The stage now pads ends under 10 ps, which the start layouts meet
everywhere (their worst is 10.7 ps in the stage's own extraction), with the
repair's allowance for coupling turned off: a first try without that setting
added 1,554 cells across the whole die.

Before and after
----------------

From the sign-off runs of commit fb29219 (csi_eco1 and csi_reduced_eco1) and
of the release 1.0 build (csi and csi_reduced). These runs still timed shift
mode with scan_en held; the shift-mode figures with scan_en free are in
runs/release_1_1.rst.

============================= ========= ========= =========== ===========
figure                        csi       csi_eco1  csi_reduced csi_reduced
                                                              _eco1
============================= ========= ========= =========== ===========
setup slack, func SS          +32.1 ps  +32.1 ps  +32.1 ps    +32.1 ps
hold slack, func FF           +10.2 ps  +9.9 ps   +10.3 ps    +10.0 ps
IR drop (estimate)            1.02%     1.02%     1.02%       1.02%
power at the workload, TT     114.0 mW  114.0 mW  114.0 mW    114.1 mW
(estimate)
cell area (sign-off)          12,162    12,171    12,162      12,171
                              um2       um2       um2         um2
placed cells                  81,079    81,135    81,079      81,134
router violations             0         0         0           0
============================= ========= ========= =========== ===========

Proofs
------

``make eco1-base-equivalence`` and ``eco1-reduced-equivalence`` run two
proofs on each ECO netlist, and both passed on both revisions:

* against the patched RTL, with scan_en held at 0 (the release's equivalence
  script): EQUIVALENT;
* against the start netlist with scan_en and scan_mode free, after
  ``scripts/eco_bridge.py`` holds the 18 new flags at their written value and
  links each chain past them: EQUIVALENT at all 57,825 compare points. With
  every flag set the new check is the old one, so this shows that the ECO
  changes nothing but what the flags reach, and that the chains are otherwise
  as before.

``make eco1-base-equivalence-bad`` swaps the scan inputs of two flops in
different chains, outside the change, and the second proof fails at exactly
those two flops with scan_en high (both revisions).

Not checked
-----------

The two tie cells leave two old gates with a constant input, where a fresh
synthesis would have removed the gates; the proofs cover their function. The
stage judges hold on its own extraction, which read the start layouts 0.4 ps
above the sign-off's.
