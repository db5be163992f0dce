include = ["signoff/csi_fast.limits.toml", "signoff/csi_common.toml", "signoff/csi_revision.toml"]
design = "design_fast.json"

# Functional mode at 1.2 GHz
[[mode]]
name = "func"
sdc = ["constraints/csi_func_fast.sdc"]
