# Timing repair settings of csi8 in laypnr, sourced by csi8's placement, clock tree and routing hooks.
# With its eight lanes packed into their slots, repair stopped at RSZ-9960 (the clock taken to be
# out of reach) with the lanes' multiplier paths within reach; -close_reachable keeps it going.
set_opt_config -close_reachable 1
