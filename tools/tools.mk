# Tools of the flow: gatesyn synthesizes, laypnr places and routes, eqcheck proves equivalence
# and poppy simulates. The Makefile reaches them only through the variables below.

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

# Synthesis: tools/synth.tcl FILE_LIST SDC OUT_DIR
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Place and route: the flow's steps run laypnr in place of openroad
PNR_EXE = $(LAYPNR)

# Clock tree options of laypnr: skew within 30 ps, so that the registers on port paths stay near
# the mean arrival, and clock-pin slew under 60 ps, aimed at 4/5 of it
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_sink_slew 60

# Equivalence of the flow's last netlist with the RTL:
# tools/equivalence.sh RTL_LIST SYNTH_NETLIST PLACED_NETLIST STAGES WORK_DIR
EQUIVALENCE = tools/equivalence.sh

# Equivalence of the reduced revision's final netlist with the base's, scan left free:
# tools/revision_equivalence.sh BASE_NETLIST REVISED_NETLIST WORK_DIR
REVISION_EQUIVALENCE = tools/revision_equivalence.sh

# Gate-level simulations: tools/scan_shift_sim.sh and tools/reset_sim.sh read the simulator and the
# layout tool from these
GATE_SIM_ENV = POPPY=$(POPPY) LAYPNR=$(LAYPNR)

# Functional ECO: the netlist update that flow/eco.tcl sources on the routed database
ECO_UPDATE_HOOK = tools/eco_update.tcl

# Hand-off Liberty views: laypnr's own timing settings, sourced before the model is written
VIEWS_TIMING_HOOK = tools/views_timing.tcl

# Metal-only ECO: a cone mapped onto the spare cells' types by synthesis restricted to a Liberty
# file of those cells alone: $(ECO_MAP) --lib SPARES.lib --top MODULE -o OUT.v CONE.sv
ECO_MAP = $(GATESYN) --same-polarity

# Metal-only ECO: laypnr's wiring check (opens, dead ends, rings), sourced by the routing stage's
# sessions
ECO_ROUTE_WIRING_HOOK = tools/eco_route_wiring.tcl

# csi8's repair settings of laypnr, sourced by its layout hooks (flow/csi8_*.tcl)
CSI8_REPAIR_HOOK = tools/csi8_repair.tcl
