# csi8's repair settings, then the base's placement repair
source $::env(CSI8_REPAIR_HOOK)
source flow/place_repair.tcl
