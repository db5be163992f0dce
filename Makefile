# Build of csi_top: synthesis and layout through global placement, and their checks.

DESIGN     = csi
TOP        = csi_top
BUILD      = build/$(DESIGN)
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD  ?= openroad

include tools/tools.mk

# RTL: the design's file list, one path a line, with +incdir+ for include folders
RTL_LIST ?= $(BUILD)/rtl_files.f
FLOW_SDC  = constraints/csi_flow.sdc

RESULTS = $(BUILD)/results
SYNTH_NETLIST = $(BUILD)/synth/$(TOP).v
PLACED_DEF = $(RESULTS)/3_3_place_gp.def

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin,
# and only the rising-edge scan flops are wanted.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    CSI_BUILD=$(BUILD) \
    WORK_HOME=$(BUILD) \
    RESULTS_DIR=$(RESULTS) \
    LOG_DIR=$(BUILD)/logs \
    REPORTS_DIR=$(BUILD)/reports \
    OBJECTS_DIR=$(BUILD)/objects \
    NUM_CORES=$(NUM_CORES) \
    OPENROAD_EXE=$(PNR_EXE) \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*' \
    -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place check-floorplan check-floorplan-bad equivalence early picture ci-flow clean-flow

all: place

# Synthesis
$(BUILD)/rtl_files.f: design.json
	mkdir -p $(BUILD)
	python3 -c 'import json; design = json.load(open("design.json")); print("\n".join(["+incdir+" + folder for folder in design["inc"]] + design["files"]))' > $@

$(SYNTH_NETLIST): $(RTL_LIST) $(filter-out +incdir+%,$(shell cat $(RTL_LIST) 2>/dev/null)) $(wildcard constraints/*.sdc) tools/synth.tcl
	mkdir -p $(BUILD)/synth
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) $(SYNTHESIZE) $(RTL_LIST) $(FLOW_SDC) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-04|Warning' $(BUILD)/synth/synth.log || true

synth: $(SYNTH_NETLIST)

# The flow starts from the synthesized netlist and the flow's constraints
# The flow's make gets both files with -o, so it remakes nothing on their account: a new netlist or
# constraint file removes the flow's first result instead, and every step after it follows.
$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cp -p $< $@
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

$(RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) constraints/csi.sdc
	mkdir -p $(RESULTS)
	cp $(FLOW_SDC) $@
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

# Floorplan, pins, macros, taps and power grid
floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

# Through global placement, with scan stitched
place: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) $(RESULTS)/3_3_place_gp.odb

# Floorplan and scan targets on the placed design
check-floorplan:
	DEF_FILE=$(PLACED_DEF) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/reports/check_floorplan.txt 2>&1 || true
	grep -E '^(ok|FAIL|floorplan)' $(BUILD)/reports/check_floorplan.txt
	grep -q '^floorplan check: PASS' $(BUILD)/reports/check_floorplan.txt

# The same check on a small placed design with known faults; it must fail
check-floorplan-bad:
	OPENROAD=$(OPENROAD) scripts/check_floorplan_bad.sh $(PLACED_DEF) $(BUILD)/check_floorplan_bad

# Equivalence of the placed netlist with the RTL
equivalence:
	$(EQUIVALENCE) $(RTL_LIST) $(SYNTH_NETLIST) $(RESULTS)/3_3_place_gp.v $(BUILD)/synth/stages $(BUILD)/equivalence

# Constraints and taps on the placed design
early:
	signoff run signoff/csi.toml --early $(PLACED_DEF) --out $(BUILD)/signoff_early -j $(NUM_CORES)

# Layout picture of the placed design
picture:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACED_DEF) PICTURE=$(BUILD)/reports/placed.png $(OPENROAD) -exit -no_init scripts/layout_picture.tcl

# The flow part of CI
ci-flow:
	scripts/ci_flow.sh

clean-flow:
	rm -rf $(BUILD)

# Verification: the model's self-test, the committed cases against their generator, and the
# sign-off command's function checks
.PHONY: model-test cases-check function lanes8 checks ci

model-test:
	python3 model/test_model.py

cases-check:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases > /dev/null
	test -n "$$(ls $(BUILD)/cases)"
	for case in $$(ls $(BUILD)/cases); do diff -r $(BUILD)/cases/$$case tests/cases/$$case || exit 1; done

function:
	signoff run signoff/csi.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(BUILD)/signoff_function

lanes8:
	scripts/bench_lanes8.sh $(BUILD)/lanes8

# What CI runs
ci: model-test cases-check function lanes8 ci-flow
