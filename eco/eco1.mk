# ECO 1: a commit needs every shadow register written since the core reset.
# The RTL, bench and model of release 1.0 stay as they are. eco/eco1.patch is applied to a copy,
# which is synthesized like the release, and flow/eco.tcl takes each revision's final database
# onto that netlist. Included at the end of the Makefile.

ECO1          = build/eco1
ECO1_SOURCE   = $(ECO1)/source
ECO1_NETLIST  = $(ECO1)/synth/csi_top.v
ECO1_DESIGN   = signoff/csi_eco1.json
ECO1_ROUNDS  ?= 3

.PHONY: eco1-source eco1-synth eco1 eco1-base eco1-reduced

# Patched copy of the RTL, bench and model
$(ECO1_SOURCE)/patched: eco/eco1.patch $(filter-out +incdir+%,$(shell cat $(RTL_LIST) 2>/dev/null)) tb/csi_tb.sv $(wildcard model/*.py)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb model $(ECO1_SOURCE)/
	patch -p1 -s -d $(ECO1_SOURCE) < eco/eco1.patch
	touch $@

eco1-source: $(ECO1_SOURCE)/patched

$(ECO1)/rtl_files.f: $(ECO1_DESIGN) $(ECO1_SOURCE)/patched
	python3 -c 'import json; design = json.load(open("$(ECO1_DESIGN)")); print("\n".join(["+incdir+" + folder for folder in design["inc"]] + design["files"]))' > $@

# Synthesis of the patched RTL, with the release's script and constraints
$(ECO1_NETLIST): $(ECO1)/rtl_files.f $(FLOW_SDC) constraints/csi.sdc tools/synth.tcl
	mkdir -p $(ECO1)/synth
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) $(SYNTHESIZE) $(ECO1)/rtl_files.f $(FLOW_SDC) $(ECO1)/synth > $(ECO1)/synth/synth.log 2>&1 \
	    || (tail -20 $(ECO1)/synth/synth.log; exit 1)

eco1-synth: $(ECO1_NETLIST)

# The ECO stage on one revision's final database: ECO_REVISION names the revision's build folder
ECO_REVISION ?= csi
ECO_START     = build/$(ECO_REVISION)/results
ECO_BUILD     = build/$(ECO_REVISION)_eco1
ECO_RESULTS   = $(ECO_BUILD)/results

ECO_FLOW = $(FLOW) \
    WORK_HOME=$(ECO_BUILD) \
    RESULTS_DIR=$(ECO_RESULTS) \
    LOG_DIR=$(ECO_BUILD)/logs \
    REPORTS_DIR=$(ECO_BUILD)/reports \
    OBJECTS_DIR=$(ECO_BUILD)/objects \
    $(if $(filter csi_reduced,$(ECO_REVISION)),DIE_AREA='0 0 $$(CSI_DIE_WIDTH) $$(CSI_REDUCED_HEIGHT)') \
    CSI_ECO_START=$(ECO_START)/6_final.odb \
    CSI_ECO_NETLIST=$(ECO_BUILD)/target.v \
    CSI_ECO_UPDATE_HOOK=$(ECO_UPDATE_HOOK) \
    CSI_ECO_ROUNDS=$(ECO1_ROUNDS)

# Target netlist: the patched netlist with the revision's cells and chains
$(ECO_BUILD)/target.v: $(ECO1_NETLIST) $(ECO_START)/6_final.v scripts/eco_netlist.py
	mkdir -p $(ECO_BUILD)
	python3 scripts/eco_netlist.py $(ECO_START)/6_final.v $(ECO1_NETLIST) $@ $(ECO_BUILD)/target.json

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BUILD)/target.v $(ECO_START)/6_final.odb flow/eco.tcl $(ECO_UPDATE_HOOK) flow/config.mk
	rm -rf $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_FLOW) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
	    || (tail -20 $(ECO_BUILD)/logs/6_0_eco.log; exit 1)
	cat $(ECO_BUILD)/reports/eco_summary.txt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report do-gds

eco1: $(ECO_RESULTS)/6_final.gds

eco1-base:
	$(MAKE) --no-print-directory eco1 ECO_REVISION=csi

eco1-reduced:
	$(MAKE) --no-print-directory eco1 ECO_REVISION=csi_reduced
