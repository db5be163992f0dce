# csi8's repair settings, then the base's SRAM clock gates
source $::env(CSI8_REPAIR_HOOK)
source flow/cts_sram_clocks.tcl
