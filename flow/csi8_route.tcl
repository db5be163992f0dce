# csi8's repair settings, then the base's global route report and repair
source $::env(CSI8_REPAIR_HOOK)
source flow/route_report.tcl
