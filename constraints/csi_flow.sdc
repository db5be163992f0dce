# Constraints for synthesis, placement and repair: the functional clocks of the 1.2 GHz grade with
# scan_en left free, so that one layout meets both grades
set csi_mode flow
set csi_core_period 833
source constraints/csi.sdc
