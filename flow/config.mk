# Layout settings of csi_top for the ASAP7 platform of OpenROAD-flow-scripts.
# Paths count from the repository root, where make runs.

export DESIGN_NAME     = csi_top
export DESIGN_NICKNAME = csi
export PLATFORM        = asap7

# Synthesis
# The netlist comes from the project's own synthesis step at the slow corner.
export SYNTH_NETLIST_FILES = $(CSI_BUILD)/synth/csi_top.v
export SDC_FILE            = constraints/csi_flow.sdc
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC

# Corners
# Every layout step times both corners. The SRAMs have one typical view, which serves both.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SRAMs
CSI_SRAMS = fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(CSI_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(CSI_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# Floorplan
# Both outlines were fixed again from the signed-off base (sign-off run 4 at 333.936 x 133.65 um):
# 12,079 um2 of standard cells and taps, fill and decap aside. The SRAMs take 19,112 um2. The
# reduced outline at 56% then needs 12,079 / 0.56 + 19,112 = 40,682 um2 of core. With the base
# 2.5 times as wide as tall, the reduced outline 0.94 of its height and 1.08 um core margins,
# (2.5 H - 2.16) (0.94 H - 2.16) = 40,682 gives H = 133.16 um. The reduced die must be exactly 0.94
# of the base's on the 1 nm grid, so H is a multiple of 50 nm: H = 133.0 um puts the reduced core
# top at 123.94 um, 10 nm over the last of 455 rows. The width then follows from the area on the
# site grid: 2.16 + 6,132 x 0.054 = 333.288 um. That puts the reduced outline at 56.0% and the base
# at 49.9%.
# The SRAM row with its seven pin channels is 263.304 um wide, so each end column is 33.912 um.
# The core ends at the reduced outline's core top in both outlines, so the strip (7.98 um) and the
# reduced outline's own north margin hold no row, tap, SRAM or supply strap, and the reduced
# revision keeps the same margins on every edge. The row spans 39.9 to 123.9 um and the logic band
# under it is about 38.8 um tall.
export CSI_DIE_WIDTH      = 333.288
export CSI_DIE_HEIGHT     = 133.0
export CSI_REDUCED_HEIGHT = 125.02
export CSI_CORE_MARGIN    = 1.08
export CSI_STRIP_PERCENT  = 6
export CSI_PIN_CHANNEL    = 3.0
export CSI_END_COLUMN     = 33.912
export CSI_MACRO_HALO     = 1.0
export CSI_CORE_TOP       = $(shell echo "$(CSI_REDUCED_HEIGHT) - $(CSI_CORE_MARGIN)" | bc)
export DIE_AREA  = 0 0 $(CSI_DIE_WIDTH) $(CSI_DIE_HEIGHT)
export CORE_AREA = $(CSI_CORE_MARGIN) $(CSI_CORE_MARGIN) \
                   $(shell echo "$(CSI_DIE_WIDTH) - $(CSI_CORE_MARGIN)" | bc) $(CSI_CORE_TOP)

# Utilization is counted in the reduced outline, whose rows and core the base shares. The target
# is a floor, for die cost; the floorplan check bounds the logic regions' density.
export CSI_UTILIZATION_TARGET = 56

# Pins are placed by script on their edges, in a fixed order, so the flow's own pin placement is skipped.
export FOOTPRINT_TCL       = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_FLOORPLAN_TCL  = flow/scan_swap.tcl

# Tie cells stay unplaced until global placement: near their ports they would land in the north strip.
export SKIP_REPAIR_TIE_FANOUT = 1

# Taps
export TAPCELL_TCL      = flow/tapcell.tcl
export CSI_TAP_DISTANCE = 25

# Power grid
export PDN_TCL               = flow/pdn.tcl
export POST_PDN_TCL          = flow/pdn_check.tcl
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# Placement
# Logic regions are checked at 70%.
export PLACE_DENSITY                 = 0.65
export PRE_GLOBAL_PLACE_TCL          = flow/sram_clock_gates.tcl
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = flow/global_place_report.tcl
export CSI_SCAN_CHAINS_CORE          = 16
export CSI_SCAN_CHAINS_CFG           = 1

# Spare cell groups on a grid of cells no wider or taller than this, in um, over the logic regions
# (flow/spare_cells.tcl): every logic cell then has a group within 14.1 um
export CSI_SPARE_PITCH = 20

# Placement repair: the stock step fixes slew and load, the hook repairs setup, and detailed
# placement legalizes after it.
export POST_RESIZE_TCL       = flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/place_report.tcl

# Clock tree
# The SRAMs' clock gates come off clk_core before the tree, and after it each is fed at the level
# of the nearest leaf. Timing repair runs in our own hook, after the constraints
# are read again with the tree built. The tree's bounds on skew and clock-pin slew are the layout
# tool's own options, set with the tools.
export PRE_CTS_TCL            = flow/cts_sram_clocks.tcl
export POST_CTS_TCL           = flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CSI_FLOW_SDC           = constraints/csi_flow.sdc

# Hold repair keeps 15 ps over each check, the SRAM inputs' 50 ps included
export HOLD_SLACK_MARGIN = 15

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = flow/route_report.tcl
export POST_DETAIL_ROUTE_TCL = flow/route_repair.tcl
