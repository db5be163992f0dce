# Functional mode of csi_top, 1.0 GHz grade
set csi_mode func
set csi_core_period 1000
source constraints/csi.sdc
