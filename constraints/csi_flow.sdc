# Constraints for synthesis, placement and repair: the functional clocks with scan_en left free
set csi_mode flow
source constraints/csi.sdc
