# Wire parasitics: the platform's values, and M8 and M9 from the extraction rules, which the platform leaves out.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires run on M5 and above, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5
