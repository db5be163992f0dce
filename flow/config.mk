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
# The outlines were fixed at RTL freeze from the cell area of a full run through scan, clock tree and
# hold repair (run 6 at a trial outline of 338.85 x 135.54 um): 12,226 um2 of cells and taps without
# fill, 8.7% over its first placement. The SRAMs take 19,112 um2. The reduced outline at 56% then
# needs 12,226 / 0.56 + 19,112 = 40,944 um2 of core. With the base 2.5 times as wide as tall, the
# reduced outline 0.94 of its height and 1.08 um core margins, (2.5 H - 2.16) (0.94 H - 2.16) =
# 40,944 gives H = 133.58 um. On the row and site grid the base die is 333.936 x 133.65 um
# (495 rows, 6184 sites) and the reduced die 333.936 x 125.63 um. That puts the reduced outline at
# 55.9% and the base at 49.9%.
# The SRAM row is 12 x 16.72 (256x128) + 8.36 (256x32 pair, stacked) + 33.25 (64x256) = 242.25 um
# wide, with seven pin channels of 3 um 263.25 um. The rest of the core width, 68.53 um, goes to the
# two end columns. The strip (6%) is 8.02 um, so the row spans 41.6 to 125.6 um and the logic band
# under it is about 40 um tall.
export CSI_DIE_WIDTH     = 333.936
export CSI_DIE_HEIGHT    = 133.65
export CSI_CORE_MARGIN   = 1.08
export CSI_STRIP_PERCENT = 6
export CSI_PIN_CHANNEL   = 3.0
export CSI_END_COLUMN    = 34.236
export CSI_MACRO_HALO    = 1.0
export DIE_AREA  = 0 0 $(CSI_DIE_WIDTH) $(CSI_DIE_HEIGHT)
export CORE_AREA = $(CSI_CORE_MARGIN) $(CSI_CORE_MARGIN) \
                   $(shell echo "$(CSI_DIE_WIDTH) - $(CSI_CORE_MARGIN)" | bc) \
                   $(shell echo "$(CSI_DIE_HEIGHT) - $(CSI_CORE_MARGIN)" | bc)

# The reduced outline's 56% is 50% of the base outline's free core
export CSI_UTILIZATION_LIMIT = 50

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
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = flow/global_place_report.tcl
export CSI_SCAN_CHAINS_CORE          = 16
export CSI_SCAN_CHAINS_CFG           = 1

# Placement repair: the stock step fixes slew and load, the hook repairs setup, and detailed
# placement legalizes after it.
export POST_RESIZE_TCL       = flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/place_report.tcl

# Clock tree
# The SRAM clock pins come off clk_core before the tree, and after it each gets a buffer of its
# own at the level of the nearest leaf. Timing repair runs in our own hook, after the constraints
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
