# Functional ECO on a revision's routed database. The RTL, bench and model stay as they are: the
# patch is applied to a copy, which is synthesized like the design, and flow/eco.tcl takes the
# revision's final database onto that netlist. Included at the end of the Makefile.
#   make eco ECO_PATCH=eco/NAME.patch ECO_REVISION=csi|csi_reduced

ECO_PATCH    ?=
ECO_REVISION ?= csi
ECO_ROUNDS   ?= 3

# Hold margin of the ECO's repair in ps: under the start layout's worst hold, so that only paths
# that the ECO made are padded
ECO_HOLD_MARGIN ?= 10

# Value at which the added registers are held in the proof against the start netlist: the one
# under which the patched logic does what the start netlist does
ECO_HELD ?= 1

ifneq ($(filter eco eco-%,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_PATCH)),)
$(error ECO_PATCH is not set: name the patch to apply, as in make eco ECO_PATCH=eco/NAME.patch ECO_REVISION=csi)
endif
ifeq ($(wildcard $(ECO_PATCH)),)
$(error ECO_PATCH $(ECO_PATCH) does not exist)
endif
ifeq ($(filter csi csi_reduced,$(ECO_REVISION)),)
$(error ECO_REVISION is $(ECO_REVISION), not csi or csi_reduced)
endif
endif

ECO_NAME     = $(basename $(notdir $(ECO_PATCH)))
ECO          = build/eco/$(ECO_NAME)
ECO_SOURCE   = $(ECO)/source
ECO_NETLIST  = $(ECO)/synth/csi_top.v
ECO_DESIGN   = $(ECO)/design.json

.PHONY: eco-source eco-synth eco

# Patched copy of the RTL, bench, model and design file
$(ECO_SOURCE)/patched: $(ECO_PATCH) design.json $(filter-out +incdir+%,$(shell cat $(RTL_LIST) 2>/dev/null)) tb/csi_tb.sv $(wildcard model/*.py)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

# The copy's design file, with its RTL and bench paths in the copy, for the ECO's sign-off
# configuration and assertion run
$(ECO_DESIGN): $(ECO_SOURCE)/patched
	python3 -c 'import json; source = "$(ECO_SOURCE)/"; design = json.load(open(source + "design.json")); \
	    design["files"] = [source + path for path in design["files"]]; design["inc"] = [source + path for path in design["inc"]]; \
	    design["bench"]["files"] = [source + path for path in design["bench"]["files"]]; \
	    design["bench"]["inc"] = [source + path for path in design["bench"]["inc"]]; \
	    json.dump(design, open("$@", "w"), indent=2)'

eco-source: $(ECO_DESIGN)

$(ECO)/rtl_files.f: $(ECO_DESIGN)
	python3 -c 'import json; design = json.load(open("$(ECO_DESIGN)")); print("\n".join(["+incdir+" + folder for folder in design["inc"]] + design["files"]))' > $@

# Synthesis of the patched RTL, with the design's script and constraints
$(ECO_NETLIST): $(ECO)/rtl_files.f $(FLOW_SDC) constraints/csi.sdc tools/synth.tcl
	mkdir -p $(ECO)/synth
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) $(SYNTHESIZE) $(ECO)/rtl_files.f $(FLOW_SDC) $(ECO)/synth > $(ECO)/synth/synth.log 2>&1 \
	    || (tail -20 $(ECO)/synth/synth.log; exit 1)

eco-synth: $(ECO_NETLIST)

# The ECO stage on the revision's final database
ECO_START   = build/$(ECO_REVISION)/results
ECO_BUILD   = $(ECO)/$(ECO_REVISION)
ECO_RESULTS = $(ECO_BUILD)/results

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
    CSI_ECO_ROUNDS=$(ECO_ROUNDS) \
    CSI_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

# Target netlist: the patched netlist with the revision's cells and chains
$(ECO_BUILD)/target.v: $(ECO_NETLIST) $(ECO_START)/6_final.v scripts/eco_netlist.py
	mkdir -p $(ECO_BUILD)
	python3 scripts/eco_netlist.py $(ECO_START)/6_final.v $(ECO_NETLIST) $@ $(ECO_BUILD)/target.json

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BUILD)/target.v $(ECO_START)/6_final.odb flow/eco.tcl $(ECO_UPDATE_HOOK) flow/config.mk
	rm -rf $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_FLOW) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
	    || (tail -20 $(ECO_BUILD)/logs/6_0_eco.log; exit 1)
	cat $(ECO_BUILD)/reports/eco_summary.txt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report do-gds

eco: $(ECO_RESULTS)/6_final.gds


# Own checks of an ECO layout
ECO_V   = $(ECO_RESULTS)/6_final.v
ECO_DEF = $(ECO_RESULTS)/6_final.def
ECO_ODB = $(ECO_RESULTS)/6_final.odb

.PHONY: eco-equivalence eco-equivalence-bad eco-floorplan eco-util eco-clock-tree eco-scan eco-reset

# Two proofs: the ECO netlist against the patched RTL with scan held, and against the start
# netlist with scan free once the added registers are held at ECO_HELD, which leaves every compare
# point of the start netlist to match.
eco-equivalence:
	$(EQUIVALENCE) $(ECO)/rtl_files.f $(ECO_NETLIST) $(ECO_V) $(ECO)/synth/stages $(ECO_BUILD)/equivalence_rtl
	python3 scripts/eco_bridge.py $(ECO_V) $(ECO_BUILD)/target.json $(ECO_BUILD)/held.v $(ECO_HELD)
	NUM_CORES=$(NUM_CORES) $(REVISION_EQUIVALENCE) $(ECO_START)/6_final.v $(ECO_BUILD)/held.v $(ECO_BUILD)/equivalence_start

# The second proof on a netlist with two scan inputs swapped outside the change: it must fail
eco-equivalence-bad:
	python3 scripts/eco_bridge.py $(ECO_V) $(ECO_BUILD)/target.json $(ECO_BUILD)/held.v $(ECO_HELD)
	NUM_CORES=$(NUM_CORES) tests/cases/revision_faults/run_equivalence.sh $(ECO_START)/6_final.v $(ECO_BUILD)/held.v $(ECO_BUILD)/equivalence_faults

# The base's ECO keeps the floorplan targets; the reduced revision's keeps its base's places
eco-floorplan:
ifeq ($(ECO_REVISION),csi)
	FLOORPLAN_STAGE=final DEF_FILE=$(ECO_DEF) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(ECO_BUILD)/reports/check_floorplan.txt 2>&1 || true
	grep -E '^(ok|FAIL|note|floorplan)' $(ECO_BUILD)/reports/check_floorplan.txt
	grep -q '^floorplan check: PASS' $(ECO_BUILD)/reports/check_floorplan.txt
else
	BASE=$(FINAL_DEF) REVISION=$(ECO_DEF) OPENROAD=$(OPENROAD) $(OPENROAD) -exit -no_init -no_splash scripts/check_revision.tcl \
	    > $(ECO_BUILD)/reports/check_revision.txt 2>&1 || true
	grep -E '^(ok|FAIL|revision check)' $(ECO_BUILD)/reports/check_revision.txt
	grep -q '^revision check: PASS' $(ECO_BUILD)/reports/check_revision.txt
endif

eco-util:
	LAYOUT=$(ECO_DEF) $(OPENROAD) -exit -no_init scripts/check_util.tcl

eco-clock-tree:
	LAYOUT=$(ECO_DEF) $(OPENROAD) -exit -no_init scripts/check_clock_tree.tcl

eco-scan:
	$(GATE_SIM_ENV) tools/scan_shift_sim.sh $(ECO_ODB) $(ECO_BUILD)/scan_shift

eco-reset:
	$(GATE_SIM_ENV) tools/reset_sim.sh $(ECO_NETLIST) $(ECO_BUILD)/reset_synth
	$(GATE_SIM_ENV) tools/reset_sim.sh $(ECO_ODB) $(ECO_BUILD)/reset_final
