include = ["signoff/csi.limits.toml", "signoff/csi_common.toml", "signoff/csi_eco2_common.toml"]
design = "build/eco/eco2/design.json"

# ECO 2 on the release 3.1 reduced revision, functional mode at 1.0 GHz, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/csi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_shift.sdc"]

# The reduced revision's final results, and the layout that the metal-only ECO stage made from them
[vars]
start = "build/csi_reduced/results"
eco = "build/eco/eco2/csi_reduced/results"

[files]
synth = "build/eco/eco2/synth/csi_top.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# Metal-only: every cell, its place and its master, fill included, and every shape from V5 up stay
# as they were; ports, pins and outline too. The change uses spare gates and buffers only, so the
# clock tree and its sinks do not change either.
[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 2 adds STATUS bit 9 on the reduced revision's routed database by spare cells and new wires on M2 to M5"
