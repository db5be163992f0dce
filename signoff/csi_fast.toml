include = ["signoff/csi_fast.limits.toml", "signoff/csi_common.toml", "signoff/csi_base.toml"]
design = "build/bench/design_fast.json"

# Functional mode at 1.2 GHz, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/csi_func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_shift.sdc"]
