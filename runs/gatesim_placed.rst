Gate simulation of the trial netlists
=====================================

``signoff run signoff/csi.toml --only gatesim -j 3`` ran the eleven bench runs
on the synthesized netlist and on the placed trial netlist (RTL of commit
20611d2, placed at the 305 x 128 um trial outline), each from three random
start states and from all ones. All 22 items passed in 978 s.

The run was made because the equivalence checker had not finished the proof of
the synthesized netlist against the RTL (the squared-power partial products of
the capture unit were left open). The simulations, the workload included, show
no functional difference there, so the open points look like a proof that the
checker cannot finish rather than a wrong netlist. That is not a proof, and the
equivalence step stays open until the checker ends with a pass.
