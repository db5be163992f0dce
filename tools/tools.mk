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

# Equivalence of the flow's last netlist with the RTL:
# tools/equivalence.sh RTL_LIST SYNTH_NETLIST PLACED_NETLIST STAGES WORK_DIR
EQUIVALENCE = tools/equivalence.sh
