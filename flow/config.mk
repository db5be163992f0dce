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

# SRAMs
CSI_SRAMS = fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(CSI_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(CSI_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# Floorplan
# The SRAM row is 12 x 16.72 (256x128) + 8.36 (256x32 pair, stacked) + 33.25 (64x256) = 242.25 um wide.
# Seven pin channels of 3 um bring it to 263.25 um, two end columns of 20 um to 303.25 um, and the
# core margins of 1.08 um on each side to 305.41 um, rounded up to whole sites (0.054 um): 305.424 um.
# The height is the base outline's 128 um until the RTL is frozen: a 7.68 um strip (6%) on the north
# side, the 84 um row under it and a logic band of about 35 um along the south side.
export CSI_DIE_WIDTH     = 305.424
export CSI_DIE_HEIGHT    = 128.0
export CSI_CORE_MARGIN   = 1.08
export CSI_STRIP_PERCENT = 6
export CSI_PIN_CHANNEL   = 3.0
export CSI_END_COLUMN    = 20.0
export CSI_MACRO_HALO    = 1.0
export DIE_AREA  = 0 0 $(CSI_DIE_WIDTH) $(CSI_DIE_HEIGHT)
export CORE_AREA = $(CSI_CORE_MARGIN) $(CSI_CORE_MARGIN) \
                   $(shell echo "$(CSI_DIE_WIDTH) - $(CSI_CORE_MARGIN)" | bc) \
                   $(shell echo "$(CSI_DIE_HEIGHT) - $(CSI_CORE_MARGIN)" | bc)

# Checked after placement: the reduced outline's 56% bounds the base until both outlines are fixed
export CSI_UTILIZATION_LIMIT = 56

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
# Logic regions are planned at about 65% and checked at 70%.
export PLACE_DENSITY                 = 0.68
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = flow/global_place_report.tcl
export CSI_SCAN_CHAINS_CORE          = 16
export CSI_SCAN_CHAINS_CFG           = 1

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
