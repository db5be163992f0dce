include = ["signoff/csi.limits.toml", "signoff/csi_common.toml", "signoff/csi_base.toml"]
design = "build/bench/design.json"

# Functional mode at 1.0 GHz, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/csi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_shift.sdc"]
