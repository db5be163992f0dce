# Setup repair on the placement, after the stock slew and load repair. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
