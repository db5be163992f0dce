# Wire parasitics: the platform's values, and M8 and M9 from the extraction rules, which the platform leaves out.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires run on M4 to M7 (MIN_CLK_ROUTING_LAYER), whose resistance is far below the platform's
# clock estimate. M5's values stand for all four layers.
set_wire_rc -clock -layer M5
