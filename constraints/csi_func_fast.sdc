# Functional mode of csi_top, 1.2 GHz grade
set csi_mode func
set csi_core_period 833
source constraints/csi.sdc
