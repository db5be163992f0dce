include = ["signoff/csi.limits.toml", "signoff/csi_common.toml"]
design = "signoff/csi_eco1.json"

# ECO 1 on the reduced revision: the patched RTL's synthesis, and the layout that the ECO stage
# made from the reduced revision's final database
[vars]
start = "build/csi_reduced/results"
eco = "build/csi_reduced_eco1/results"

[files]
synth = "build/eco1/synth/csi_top.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# The ECO against the reduced revision's routed layout
# ports, pins, pin_order, outline: the ECO adds no port and touches no pin or outline.
# clock_tree: the new flops hang on existing leaf nets, and repairs are kept off the clock nets and
# their drivers, so the tree keeps its cells and places; the 18 new flops are its only new sinks.
# Not kept, by design: logic and netlist (the commit check changes, and 18 registers and their
# gates are added), placement (7 gates that the change leaves without loads are removed, and fill
# is taken out and placed again around the new cells) and base_layers.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.gen_weight*written_q*", "u_regs.shape_written*", "u_regs.select_written*"]
reason = "ECO 1 is a functional change of the register block on the reduced revision's routed database; the new written flags are new clock sinks"

# The change adds 18 flops, and the netlist update brings 26 gates and chain buffers with them.
# Repair may add as many again as buffers and resize cells, so at most 88 cells are added.
[[goal]]
figure = "cells_added"
max = 88

# Every start cell is locked while the new cells are legalized, so none may move.
[[goal]]
figure = "cells_moved"
max = 0

# The reduced outline: 333.288 x 125.02 um
[[goal]]
figure = "die_area_um2"
max = 41667.67
