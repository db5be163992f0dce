# The reduced revision, cut from the base's routed database, judged at either speed grade

# The base's final results, and those of the revision cut from them
[vars]
base = "build/csi/results"
revision = "build/csi_reduced/results"

# Layout views, written from the revision's final database by the flow. The netlist before scan
# stays the base's, since the revision only buffers, sizes and swaps thresholds.
[files]
synth = "build/csi/synth/csi_top.v"
def = "$revision/6_final.def"
gds = "$revision/6_final.gds"

# The revision against the base's routed layout
# ports: the block keeps every port, with its name and direction.
# logic: the netlist is frozen apart from buffering, sizing and threshold swaps.
# pin_order: the north pins move down with the edge, but every pin keeps its edge and its place in
# the order along it.
# clock_tree: repairs are kept off the clock nets and the cells that drive them, so the tree keeps
# its cells, places and sinks.
# Not kept, by design: pins and outline (the die loses the north strip, and the north pins move
# with its edge), and placement (new and resized cells are legalized around the others).
[frozen]
start = "$base/6_final.def"
keep = ["ports", "logic", "pin_order", "clock_tree"]
reason = "the reduced revision is an ECO on the base's routed database: the north strip is given up and the netlist changes only by buffering, sizing and threshold swaps"

# The reduced outline: 333.288 x 125.02 um
[[goal]]
figure = "die_area_um2"
max = 41667.67

# A quarter of the base's standard cells may move. The 3.1 base holds 87,284 of them (the
# placed_cells figure, which leaves out fill, decap and taps), and 87,284 / 4 = 21,821.
[[goal]]
figure = "cells_moved"
max = 21821
