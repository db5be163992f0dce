include = ["signoff/csi8.limits.toml", "signoff/csi_common.toml"]
design = "build/csi8/design.json"

# csi8, the 8-lane derivative: csi_top at LANES = 8 from the patched copy that make builds
# (flow/csi8.mk). Functional mode at 1.0 GHz, its only grade, then scan shift.
[[mode]]
name = "func"
sdc = ["constraints/csi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_shift.sdc"]

# Layout views, written from the final database by the flow
[vars]
build = "build/csi8"

[files]
synth = "$build/synth/csi_top.v"
def = "$build/results/6_final.def"
gds = "$build/results/6_final.gds"
