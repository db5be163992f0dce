# Layout settings of csi8, the 8-lane derivative: those of the base (flow/config.mk) with an
# outline of its own and no reserved strip. Paths count from the repository root.
include flow/config.mk

export DESIGN_NICKNAME = csi8

# Floorplan
# The outline is fixed at 56% utilization from the cell area of the trial through scan, clock tree
# and hold repair (trial 6 of runs/csi8_floorplan.rst, at 346.788 x 138.7 um): 14,399.6 um2 of
# standard cells and taps, fill and decap aside. The SRAMs take 19,112 um2, so the core needs
# 14,399.6 / 0.56 + 19,112 = 44,826 um2. With the die 2.5 times as wide as tall and 1.08 um core
# margins, (2.5 H - 2.16) (H - 2.16) = 44,826 gives H = 135.42 um. The core takes whole rows, so H is
# 2.16 um plus 494 rows of 0.27 um, 135.54 um, and the width follows from the area on the site grid:
# 2.16 + 6,224 x 0.054 = 338.256 um. The SRAM row (263.304 um with its pin channels) stands against
# the core top, and each end column is 36.396 um wide. There is no reserved strip.
export CSI_DIE_WIDTH      = 338.256
export CSI_DIE_HEIGHT     = 135.54
export CSI_REDUCED_HEIGHT = $(CSI_DIE_HEIGHT)
export CSI_STRIP_PERCENT  = 0
export CSI_END_COLUMN     = 36.396

# Constraints: 1.0 GHz is csi8's only grade
export SDC_FILE     = constraints/csi8_flow.sdc
export CSI_FLOW_SDC = constraints/csi8_flow.sdc

# Lane regions (flow/csi8_floorplan.tcl): eight lane slots and the centre slot across the band, in um
export MACRO_PLACEMENT_TCL = flow/csi8_floorplan.tcl
export CSI8_LANE_SLOT      = 24
export CSI8_CENTRE_SLOT    = 14
export POST_GLOBAL_PLACE_TCL = flow/csi8_global_place.tcl

# Repair hooks: the tool's repair settings for csi8 (CSI8_REPAIR_HOOK), then the base's scripts
export POST_RESIZE_TCL       = flow/csi8_place_repair.tcl
export PRE_CTS_TCL           = flow/csi8_cts.tcl
export POST_GLOBAL_ROUTE_TCL = flow/csi8_route.tcl
