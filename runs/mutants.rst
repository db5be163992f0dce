Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic and runs the eleven bench runs on each. The first run (commit
938c20c, ``--only mutants,coverage -j 6``, 4 minutes) passed both bars with
26 of 30 and 20 of 20 caught, and coverage at 98.6% of lines and 97.7% of
branches. Four mutants survived, and we took each in turn.

=========== ========================================= ========================
survivor    mutant                                    outcome
=========== ========================================= ========================
27          csi_quant line 585, the constant of       caught by the new case
            ``if (pipe_empty)`` inverted in the        ``threshold``
            logic of ``coarse_next``
0           csi_delay_sel line 111, ``slot_pick[4]``  not observable at
            stuck at 1 in ``slots_read | slot_pick``   LANES = 4 (see below)
5           csi_ctrl line 340, ``send_offsets`` bit   unreachable (see below)
            289 stuck at 0
6           csi_dft_weight line 48, bit 6 of the      equivalent (see below)
            phase product stuck at 0
=========== ========================================= ========================

Survivor 27 loads the count of keys above the threshold one state late, after
the counters were cleared, so the tie room K0 - count(key > T) comes out too
large. It shows only when T ends in 7 (the fine pass finds no step) and more
keys tie at T than there is room for. The ``threshold`` case builds exactly
that, one report with every y16 set through single-antenna weights (layer 0
keys 66, 63, 63, 63; layer 1 keys 47, 47, 61, 47; K0 = 2). With the mutant
applied by hand the backpressure run fails on report 0, word 1 (a second tie
kept in layer 0's bitmap), and the sign-off run with the mutant fails on the
same word. It runs inside the backpressure run, so the bench still has eleven
runs, taking 3.9 s together.

The second run (same bench plus ``threshold``) catches 27 of 30 and 20 of 20.
The three left are listed here as known survivors:

* Survivor 0: with four lanes every energy piece carries one group of four
  slots, and slot 4 is always the first one read from a group-1 piece, so
  marking it read early changes nothing. At LANES = 8 it is live logic, and the
  workload and configs cases catch it there (seen with the mutant applied to
  an 8-lane copy). The bench cannot override LANES, so no run shows it at 4.
* Survivor 5: that bit is offset 9 of layer 3. Layer 3 exists only at rank 4,
  and a commit at rank 3 or 4 allows at most M = 4, so the emitting state never
  reads offsets past 3. The register bit stays at its reset value.
* Survivor 6: the constant added to the product is 8192, whose bits 12 to 0 are
  zero, so bit 6 of the product never carries into bits 23 to 14 that form the
  angle. A SAT miter of the two expressions is equivalent over all inputs, and
  the model finds no (N3, phi) whose angle changes.

Release 2.0
-----------

The clock gating of release 2.0 changed the RTL text, so the draw changed. The
sign-off run of the 2.0 base (commit 1261c15) caught 27 of 30 in the general
draw and 19 of 20 in the control draw (one more proved equivalent), with
coverage at 98.6% of lines and 97.8% of branches. Survivors 0 and 4 are the
ones explained above. The two new ones cannot be reached by the locked bench:

* Survivor 2: ``u_coef_buf.gen_layer[2].unit_exponents[138]`` stuck at 0 (bit
  3 of a unit exponent). The bench never gives that entry an exponent of 8 or
  more.
* Survivor 99: the reset of ``u_ctrl.coef_set`` inverted. Which coefficient set
  a job uses cannot be seen at the ports, because a job's passes never overlap
  the next job's.

The bench is locked, so both got unit benches of our own
(``tests/unit/run_coef_ctrl.sh``, run by ``make unit`` in CI). The coefficient
buffer bench writes every entry with exponents 25, 6 and 0 in turn and reads
everything back against the model; the control bench plays the neighbouring
units with random delays and checks the array and send contexts and
``coef_set`` against a model in every cycle. Each was seen to fail with its
mutant applied by hand. Both survivors stand in signoff/pending with this
reason.

Release 3.0
-----------

The 3.0 RTL (commit 4025ed2) changed csi_top, the capture and the report
sequencer, but the draw holds the same four survivors, 0, 2, 4 and 99. The
sign-off runs of layout b5 caught 27 of 30 in the general draw and 19 of 20 in
the control draw, with coverage at 98.6% of lines and 97.8% of branches, the
same at both grades.
