# Functional mode of csi_top
set csi_mode func
source constraints/csi.sdc
