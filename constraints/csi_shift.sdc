# Scan shift mode of csi_top
set csi_mode shift
source constraints/csi.sdc
