# Constraints of csi8 for synthesis, placement and repair: the functional clocks at 1.0 GHz, its
# only grade, with scan_en left free
set csi_mode flow
set csi_core_period 1000
source constraints/csi.sdc
