# ECO 1: a commit needs every shadow register written since the core reset.
# The RTL, bench and model of release 1.0 stay as they are. eco/eco1.patch is applied to a copy,
# which is synthesized like the release, and flow/eco.tcl takes each revision's final database
# onto that netlist. Included at the end of the Makefile.

ECO1          = build/eco1
ECO1_SOURCE   = $(ECO1)/source
ECO1_NETLIST  = $(ECO1)/synth/csi_top.v
ECO1_DESIGN   = signoff/csi_eco1.json
ECO1_ROUNDS  ?= 3

# Hold margin of the ECO's repair in ps: under the start layouts' worst hold, so that only paths
# that the ECO made are padded
ECO1_HOLD_MARGIN ?= 10

.PHONY: eco1-source eco1-synth eco1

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
    CSI_ECO_ROUNDS=$(ECO1_ROUNDS) \
    CSI_ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN)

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


# Own checks of an ECO layout
ECO_V   = $(ECO_RESULTS)/6_final.v
ECO_DEF = $(ECO_RESULTS)/6_final.def
ECO_ODB = $(ECO_RESULTS)/6_final.odb

.PHONY: eco1-equivalence eco1-equivalence-bad eco1-floorplan eco1-util eco1-clock-tree eco1-scan eco1-reset

# Two proofs: the ECO netlist against the patched RTL with scan held, and against the start
# netlist with scan free once the added registers are held at their written value, which leaves
# every compare point of the start netlist to match.
eco1-equivalence:
	$(EQUIVALENCE) $(ECO1)/rtl_files.f $(ECO1_NETLIST) $(ECO_V) $(ECO1)/synth/stages $(ECO_BUILD)/equivalence_rtl
	python3 scripts/eco_bridge.py $(ECO_V) $(ECO_BUILD)/target.json $(ECO_BUILD)/held.v
	NUM_CORES=$(NUM_CORES) $(REVISION_EQUIVALENCE) $(ECO_START)/6_final.v $(ECO_BUILD)/held.v $(ECO_BUILD)/equivalence_start

# The second proof on a netlist with two scan inputs swapped outside the change: it must fail
eco1-equivalence-bad:
	python3 scripts/eco_bridge.py $(ECO_V) $(ECO_BUILD)/target.json $(ECO_BUILD)/held.v
	NUM_CORES=$(NUM_CORES) tests/cases/revision_faults/run_equivalence.sh $(ECO_START)/6_final.v $(ECO_BUILD)/held.v $(ECO_BUILD)/equivalence_faults

# The base's ECO keeps the floorplan targets; the reduced revision's keeps its base's places
eco1-floorplan:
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

eco1-util:
	LAYOUT=$(ECO_DEF) $(OPENROAD) -exit -no_init scripts/check_util.tcl

eco1-clock-tree:
	LAYOUT=$(ECO_DEF) $(OPENROAD) -exit -no_init scripts/check_clock_tree.tcl

eco1-scan:
	$(GATE_SIM_ENV) tools/scan_shift_sim.sh $(ECO_ODB) $(ECO_BUILD)/scan_shift

eco1-reset:
	$(GATE_SIM_ENV) tools/reset_sim.sh $(ECO1_NETLIST) $(ECO_BUILD)/reset_synth
	$(GATE_SIM_ENV) tools/reset_sim.sh $(ECO_ODB) $(ECO_BUILD)/reset_final

# The ECO bench's commit_reset run on the release 1.0 RTL, where its two cases must fail
.PHONY: eco1-on-release
eco1-on-release:
	tests/cases/eco1_on_release/run.sh $(ECO1)/on_release

# Parts of make signoff for each ECO revision: eco1-base-CHECK and eco1-reduced-CHECK
ECO1_CHECKS = equivalence equivalence-bad floorplan util clock-tree scan reset

define eco1_parts
.PHONY: $(1) signoff-$(1) views-$(1) check-views-$(1) $(foreach check,$(ECO1_CHECKS),$(1)-$(check))
$(1):
	$$(MAKE) --no-print-directory eco1 ECO_REVISION=$(2)
signoff-$(1):
	signoff run signoff/$(2)_eco1.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS)
views-$(1):
	$$(MAKE) --no-print-directory views REVISION=$(2)_eco1
check-views-$(1):
	$$(MAKE) --no-print-directory check-views REVISION=$(2)_eco1
$(foreach check,$(ECO1_CHECKS),$(1)-$(check)):
	$$(MAKE) --no-print-directory eco1-$$(patsubst $(1)-%,%,$$@) ECO_REVISION=$(2)
endef

$(eval $(call eco1_parts,eco1-base,csi))
$(eval $(call eco1_parts,eco1-reduced,csi_reduced))
