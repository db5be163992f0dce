# Build of csi_top: synthesis and layout through global placement, and their checks.

DESIGN     ?= csi
TOP        = csi_top
BUILD      ?= build/$(DESIGN)

# The design file and layout settings; the 8-lane derivative csi8 gives its own (flow/csi8.mk)
DESIGN_FILE ?= design.json
FLOW_CONFIG ?= flow/config.mk
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Synthesis and layout repeat exactly only at one thread count, so they keep theirs whatever
# NUM_CORES gives the checks
LAYOUT_THREADS = 6
OPENROAD  ?= openroad

include tools/tools.mk

# RTL: the design's file list, one path a line, with +incdir+ for include folders
RTL_LIST ?= $(BUILD)/rtl_files.f
FLOW_SDC ?= constraints/csi_flow.sdc

RESULTS = $(BUILD)/results
SYNTH_NETLIST = $(BUILD)/synth/$(TOP).v
PLACED_DEF = $(RESULTS)/3_place.def

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin,
# and only the rising-edge scan flops are wanted.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
    CSI_BUILD=$(BUILD) \
    WORK_HOME=$(BUILD) \
    RESULTS_DIR=$(RESULTS) \
    LOG_DIR=$(BUILD)/logs \
    REPORTS_DIR=$(BUILD)/reports \
    OBJECTS_DIR=$(BUILD)/objects \
    NUM_CORES=$(LAYOUT_THREADS) \
    OPENROAD_EXE=$(PNR_EXE) \
    CTS_ARGS='$(PNR_CTS_ARGS)' \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*' \
    -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place cts grt route finish gds check-floorplan check-floorplan-bad equivalence early picture pictures signoff ci-flow clean-flow

all: place

# Synthesis
$(BUILD)/rtl_files.f: $(DESIGN_FILE)
	mkdir -p $(BUILD)
	python3 -c 'import json; design = json.load(open("$(DESIGN_FILE)")); print("\n".join(["+incdir+" + folder for folder in design["inc"]] + design["files"]))' > $@

$(SYNTH_NETLIST): $(RTL_LIST) $(filter-out +incdir+%,$(shell cat $(RTL_LIST) 2>/dev/null)) $(FLOW_SDC) constraints/csi.sdc tools/synth.tcl
	mkdir -p $(BUILD)/synth
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LAYOUT_THREADS) $(SYNTHESIZE) $(RTL_LIST) $(FLOW_SDC) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-04|Warning' $(BUILD)/synth/synth.log || true

synth: $(SYNTH_NETLIST)

# The bench of the RTL: STATUS bit 9 (busy) is set while a report is in the block, where the locked
# bench expects 0, so every run takes the locked bench with the busy run added (tb/busy_run.patch)
# from a copy. The RTL stays in rtl/.
BENCH        = build/bench
BENCH_DESIGN = $(BENCH)/design.json

$(BENCH_DESIGN): tb/busy_run.patch tb/csi_tb.sv design.json scripts/grade_design.py
	rm -rf $(BENCH)
	mkdir -p $(BENCH)/source
	cp -r tb design.json $(BENCH)/source/
	patch -p1 -s -d $(BENCH)/source < tb/busy_run.patch
	python3 -c 'import json; design = json.load(open("$(BENCH)/source/design.json")); \
	    design["bench"]["files"] = ["$(BENCH)/source/" + path for path in design["bench"]["files"]]; \
	    json.dump(design, open("$@", "w"), indent=2)'
	python3 scripts/grade_design.py $@ $(BENCH)/design_fast.json

.PHONY: bench-source
bench-source: $(BENCH_DESIGN)

# Cells by unit, for the records: a second synthesis with the units kept as modules. The layout
# never takes this netlist.
UNITS = csi_capture csi_chan_buf csi_port_sel csi_mac_array csi_lane csi_dft_weight csi_delay_sel \
    csi_coef_buf csi_proj_buf csi_quant csi_report_seq csi_regs csi_cfg_bridge csi_ctrl

.PHONY: unit-cells
unit-cells: $(RTL_LIST)
	mkdir -p $(BUILD)/synth_units
	CSI_KEEP_UNITS='$(UNITS)' FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LAYOUT_THREADS) $(SYNTHESIZE) $(RTL_LIST) $(FLOW_SDC) $(BUILD)/synth_units \
	    > $(BUILD)/synth_units/synth.log 2>&1 || (tail -20 $(BUILD)/synth_units/synth.log; exit 1)
	python3 scripts/unit_cells.py $(BUILD)/synth_units/csi_top.v | tee $(BUILD)/synth_units/unit_cells.txt

# The flow starts from the synthesized netlist and the flow's constraints
# The flow's make gets both files with -o, so it remakes nothing on their account: a new netlist or
# constraint file removes the flow's first result instead, and every step after it follows.
$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cp -p $< $@
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

# The layout settings and the floorplan and placement scripts redo the layout from its start too
LAYOUT_SETTINGS = $(FLOW_CONFIG) flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/tapcell.tcl \
    flow/pdn.tcl flow/pdn_check.tcl flow/layer_rc.tcl flow/netlist_query.tcl flow/scan_stitch.tcl \
    flow/scan_enable_tree.tcl flow/scan_enable_rebuild.tcl flow/sram_clock_gates.tcl flow/global_place_report.tcl flow/place_repair.tcl \
    flow/place_report.tcl flow/spare_cells.tcl scripts/spare_groups.tcl scripts/logic_regions.tcl $(DESIGN_LAYOUT_SETTINGS)

$(RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) constraints/csi.sdc $(LAYOUT_SETTINGS)
	mkdir -p $(RESULTS)
	cp $(FLOW_SDC) $@
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

# Floorplan, pins, macros, taps and power grid
floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

# Through global placement, with scan stitched, then repaired and legalized
place: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc

# Clock tree, routing, fill, extraction and GDS. A changed hook script removes its stage's
# database, so that the flow restarts there.
$(RESULTS)/cts.scripts: flow/cts_sram_clocks.tcl flow/cts_repair.tcl tools/tools.mk $(DESIGN_CTS_SCRIPTS)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb
	touch $@

$(RESULTS)/route.scripts: $(wildcard flow/route_*.tcl) flow/port_clock_leaves.tcl $(DESIGN_ROUTE_SCRIPTS)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/5_1_grt.odb
	touch $@

cts: place $(RESULTS)/cts.scripts
	$(FLOW) $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc

grt: cts $(RESULTS)/route.scripts
	$(FLOW) $(RESULTS)/5_1_grt.odb

route: grt
	$(FLOW) $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc

finish: route
	$(FLOW) $(BUILD)/logs/6_report.log

gds: finish
	$(FLOW) $(RESULTS)/6_final.gds

# A script of our own in the flow's session, on the flow's settings: make flow-run RUN_SCRIPT=FILE
.PHONY: flow-run
flow-run:
	$(FLOW) run RUN_SCRIPT=$(RUN_SCRIPT) RUN_LOG_NAME_STEM=$(basename $(notdir $(RUN_SCRIPT)))

# Floorplan and scan targets on the placed design
check-floorplan:
	CONFIG=$(FLOW_CONFIG) DEF_FILE=$(PLACED_DEF) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/reports/check_floorplan.txt 2>&1 || true
	grep -E '^(ok|FAIL|floorplan)' $(BUILD)/reports/check_floorplan.txt
	grep -q '^floorplan check: PASS' $(BUILD)/reports/check_floorplan.txt

# The same check on a small placed design with known faults; it must fail
check-floorplan-bad:
	CONFIG=$(FLOW_CONFIG) OPENROAD=$(OPENROAD) scripts/check_floorplan_bad.sh $(PLACED_DEF) $(BUILD)/check_floorplan_bad

# Spare cell fabric on the placed design, or on another layout given as SPARE_DEF, and the same
# check on a copy with planted faults, which must fail
SPARE_DEF ?= $(PLACED_DEF)

.PHONY: check-spares check-spares-bad
check-spares:
	CONFIG=$(FLOW_CONFIG) DEF_FILE=$(SPARE_DEF) $(OPENROAD) -exit -no_init scripts/check_spares.tcl > $(basename $(SPARE_DEF))_spares.txt 2>&1 || true
	grep -E '^(ok|FAIL|     |spare check)' $(basename $(SPARE_DEF))_spares.txt
	grep -q '^spare check: PASS' $(basename $(SPARE_DEF))_spares.txt

check-spares-bad:
	CONFIG=$(FLOW_CONFIG) OPENROAD=$(OPENROAD) tests/cases/spare_faults/run.sh $(PLACED_DEF) $(BUILD)/spare_faults

# Equivalence of the placed netlist with the RTL
equivalence:
	$(EQUIVALENCE) $(RTL_LIST) $(SYNTH_NETLIST) $(RESULTS)/3_place.v $(BUILD)/synth/stages $(BUILD)/equivalence

# Constraints and taps on the placed design
early: $(BENCH_DESIGN)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(BUILD)/signoff_early -j $(NUM_CORES)

# Layout pictures: the placed design in CI, and the final layout of each revision for doc/
PYTHON_EXE ?= python3

picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(PLACED_DEF) $(BUILD)/reports/placed.png

pictures:
	$(PYTHON_EXE) scripts/layout_picture.py $(RESULTS)/6_final.def doc/layout_base.png

# Sign-off of both revisions at both speed grades: the base from a clean tree to GDS and its
# sign-off, then the reduced revision from that fresh base database (its stage starts from the
# base's sign-off extraction), then the views of each, then csi8. Every part runs whatever failed
# before it, and the target fails at the end if any part failed. SIGNOFF_FLAGS=--release gives the
# release run.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

# One sign-off run alone peaks at about 22 GB early on, where several checks overlap. Two runs of
# one layout fit in the 47 GB side by side (38.8 GB at their joint peak) when the second starts
# seven minutes after the first, so the two grades of each layout run as a pair at 7 threads each.
SIGNOFF_PAIR_JOBS ?= 7
SIGNOFF_STAGGER   ?= 420
SIGNOFF_LOGS       = $(BUILD)/signoff_logs


signoff-pair-%:
	mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory signoff-$* SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) > $(SIGNOFF_LOGS)/$*.log 2>&1 & slow=$$!; \
	sleep $(SIGNOFF_STAGGER); \
	$(MAKE) --no-print-directory signoff-$*-fast SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) > $(SIGNOFF_LOGS)/$*-fast.log 2>&1; fast=$$?; \
	wait $$slow; slow=$$?; \
	cat $(SIGNOFF_LOGS)/$*.log $(SIGNOFF_LOGS)/$*-fast.log; \
	echo "== signoff-$*: exit $$slow, signoff-$*-fast: exit $$fast"; \
	test $$slow = 0 -a $$fast = 0
BASE_CHECKS    = check-floorplan check-util check-clock-tree check-scan check-reset check-spares-final
REDUCED_CHECKS = check-revision check-revision-bad equivalence-revision equivalence-revision-bad \
    check-util-reduced check-clock-tree-reduced check-scan-reduced check-reset-reduced check-spares-reduced
SIGNOFF_PARTS  = gds pictures signoff-pair-base $(BASE_CHECKS) views-base check-views-base \
    views-base-fast check-views-base-fast reduced picture-reduced signoff-pair-reduced \
    $(REDUCED_CHECKS) views-reduced check-views-reduced views-reduced-fast check-views-reduced-fast \
    bench-assertions bench-assertions-bad $(CSI8_PARTS)

# csi8, the 8-lane derivative: its layout to GDS, its sign-off and its own checks (flow/csi8.mk)
CSI8_PARTS = csi8-gds signoff-csi8 csi8-own-checks

.PHONY: signoff signoff-base signoff-base-fast signoff-reduced signoff-reduced-fast views-base views-reduced check-views-base check-views-reduced \
    views-base-fast views-reduced-fast check-views-base-fast check-views-reduced-fast

signoff:
	rm -rf $(BUILD) $(REDUCED) $(BENCH) build/csi8 $(foreach config,$(SIGNOFF_CONFIGS),build/signoff/$(config))
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	    echo "== $$part ($$(date +%H:%M:%S))"; \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	echo "== make signoff: $$(echo $(SIGNOFF_PARTS) | wc -w) parts, failed:$${failed:- none}"; \
	test -z "$$failed"

SIGNOFF_CONFIGS = csi csi_fast csi_reduced csi_reduced_fast csi8

signoff-base: $(BENCH_DESIGN)
	signoff run signoff/csi.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-base-fast: $(BENCH_DESIGN)
	signoff run signoff/csi_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-reduced: $(BENCH_DESIGN)
	signoff run signoff/csi_reduced.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-reduced-fast: $(BENCH_DESIGN)
	signoff run signoff/csi_reduced_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: signoff-csi8
signoff-csi8:
	signoff run signoff/csi8.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

views-base:
	$(MAKE) --no-print-directory views REVISION=csi

views-reduced:
	$(MAKE) --no-print-directory views REVISION=csi_reduced

check-views-base:
	$(MAKE) --no-print-directory check-views REVISION=csi

check-views-reduced:
	$(MAKE) --no-print-directory check-views REVISION=csi_reduced

# The 1.2 GHz grade's functional SDC and Liberty, beside the views above
views-base-fast:
	$(MAKE) --no-print-directory views REVISION=csi GRADE=fast

views-reduced-fast:
	$(MAKE) --no-print-directory views REVISION=csi_reduced GRADE=fast

check-views-base-fast:
	$(MAKE) --no-print-directory check-views REVISION=csi GRADE=fast

check-views-reduced-fast:
	$(MAKE) --no-print-directory check-views REVISION=csi_reduced GRADE=fast

# The flow part of CI
ci-flow:
	scripts/ci_flow.sh

clean-flow:
	rm -rf $(BUILD)

# Verification: the model's self-test, the committed cases against their generator, and the
# sign-off command's function checks
.PHONY: model-test cases-check function function-fast lanes8 checks ci

model-test:
	python3 model/test_model.py

cases-check:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases > /dev/null
	test -n "$$(ls $(BUILD)/cases)"
	for case in $$(ls $(BUILD)/cases); do diff -r $(BUILD)/cases/$$case tests/cases/$$case || exit 1; done

function: $(BENCH_DESIGN)
	signoff run signoff/csi.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(BUILD)/signoff_function

# The bench at the 1.2 GHz grade's period
function-fast: $(BENCH_DESIGN)
	signoff run signoff/csi_fast.toml --only lock,design,bench -j $(NUM_CORES) --out $(BUILD)/signoff_function_fast

lanes8:
	scripts/bench_lanes8.sh $(BUILD)/lanes8

# The bench with the RTL's assertions evaluated, and on a planted violation, where it must fail
.PHONY: bench-assertions bench-assertions-bad

bench-assertions: $(BENCH_DESIGN)
	scripts/bench_assertions.sh $(BENCH_DESIGN) $(BUILD)/bench_assertions

bench-assertions-bad: $(BENCH_DESIGN)
	tests/cases/assertion_fault/run.sh $(BUILD)/assertion_fault

# Unit benches, among them those that catch the mutants the top-level bench cannot reach
.PHONY: unit
unit:
	sh tests/unit/run.sh
	sh tests/unit/run_dft_delay.sh
	sh tests/unit/run_coef_ctrl.sh

# The 1.2 GHz grade's design file against its generator, and a copy with another difference, which
# must fail
.PHONY: grades grades-bad
grades:
	python3 scripts/grade_design.py --check

grades-bad:
	mkdir -p $(BUILD)
	sed 's/"seconds": 40/"seconds": 39/' design_fast.json > $(BUILD)/design_fast_bad.json
	! python3 scripts/grade_design.py --check design.json $(BUILD)/design_fast_bad.json

# What CI runs: the parts that .ci/run lists, for csi and csi8, in groups side by side. csi8's own
# bench runs the 8-lane workload, so lanes8 is left out.
ci:
	.ci/run

# Own checks of what the sign-off command does not measure, on the final layout, each with its
# planted faults
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_DEF = $(RESULTS)/6_final.def
FINAL_V   = $(RESULTS)/6_final.v

.PHONY: check-scan check-scan-bad check-reset check-reset-bad check-util check-util-bad check-clock-tree check-spares-final check-floorplan-final

check-scan:
	$(GATE_SIM_ENV) tools/scan_shift_sim.sh $(FINAL_ODB) $(BUILD)/scan_shift

# The planted faults start from the placed netlist, where each clock gate still drives its flops
check-scan-bad:
	tests/cases/scan_faults/run.sh $(RESULTS)/3_place.v $(BUILD)/scan_faults

check-reset:
	$(GATE_SIM_ENV) tools/reset_sim.sh $(SYNTH_NETLIST) $(BUILD)/reset_synth
	$(GATE_SIM_ENV) tools/reset_sim.sh $(FINAL_ODB) $(BUILD)/reset_final

check-reset-bad:
	tests/cases/reset_faults/run.sh $(BUILD)/reset_faults $(SYNTH_NETLIST) $(FINAL_V)

check-util:
	CONFIG=$(FLOW_CONFIG) LAYOUT=$(FINAL_DEF) $(OPENROAD) -exit -no_init scripts/check_util.tcl

# One of the planted faults is a layout without a clock tree, so they start from the placed DEF
check-util-bad:
	CONFIG=$(FLOW_CONFIG) OPENROAD=$(OPENROAD) tests/cases/util_faults/run.sh $(RESULTS)/3_place.def $(BUILD)/util_faults

# The floorplan targets on the final layout
check-floorplan-final:
	CONFIG=$(FLOW_CONFIG) FLOORPLAN_STAGE=final DEF_FILE=$(FINAL_DEF) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/reports/check_floorplan_final.txt 2>&1 || true
	grep -E '^(ok|FAIL|note|floorplan)' $(BUILD)/reports/check_floorplan_final.txt
	grep -q '^floorplan check: PASS' $(BUILD)/reports/check_floorplan_final.txt

check-clock-tree:
	CONFIG=$(FLOW_CONFIG) LAYOUT=$(FINAL_DEF) $(OPENROAD) -exit -no_init scripts/check_clock_tree.tcl

check-spares-final:
	$(MAKE) --no-print-directory check-spares SPARE_DEF=$(FINAL_DEF)

# Reduced revision, hand-off views, and the revision's own checks against the base
include flow/reduced.mk
include flow/views.mk

REDUCED_DEF = $(REDUCED_RESULTS)/6_final.def
REDUCED_V   = $(REDUCED_RESULTS)/6_final.v
REDUCED_ODB = $(REDUCED_RESULTS)/6_final.odb

.PHONY: check-revision check-revision-bad equivalence-revision equivalence-revision-bad \
    check-scan-reduced check-reset-reduced check-util-reduced check-clock-tree-reduced check-spares-reduced picture-reduced

check-revision:
	mkdir -p $(REDUCED)/reports
	BASE=$(FINAL_DEF) REVISION=$(REDUCED_DEF) OPENROAD=$(OPENROAD) $(OPENROAD) -exit -no_init -no_splash scripts/check_revision.tcl \
	    > $(REDUCED)/reports/check_revision.txt 2>&1 || true
	grep -E '^(ok|FAIL|revision check)' $(REDUCED)/reports/check_revision.txt
	grep -q '^revision check: PASS' $(REDUCED)/reports/check_revision.txt

check-revision-bad:
	OPENROAD=$(OPENROAD) tests/cases/revision_faults/run.sh $(FINAL_DEF) $(REDUCED_DEF) $(REDUCED)/revision_faults

equivalence-revision:
	NUM_CORES=$(NUM_CORES) $(REVISION_EQUIVALENCE) $(FINAL_V) $(REDUCED_V) $(REDUCED)/equivalence

equivalence-revision-bad:
	NUM_CORES=$(NUM_CORES) tests/cases/revision_faults/run_equivalence.sh $(FINAL_V) $(REDUCED_V) $(REDUCED)/equivalence_faults

check-scan-reduced:
	$(GATE_SIM_ENV) tools/scan_shift_sim.sh $(REDUCED_ODB) $(REDUCED)/scan_shift

check-reset-reduced:
	$(GATE_SIM_ENV) tools/reset_sim.sh $(REDUCED_ODB) $(REDUCED)/reset_final

check-util-reduced:
	LAYOUT=$(REDUCED_DEF) $(OPENROAD) -exit -no_init scripts/check_util.tcl

check-clock-tree-reduced:
	LAYOUT=$(REDUCED_DEF) $(OPENROAD) -exit -no_init scripts/check_clock_tree.tcl

check-spares-reduced:
	$(MAKE) --no-print-directory check-spares SPARE_DEF=$(REDUCED_DEF)

picture-reduced:
	$(PYTHON_EXE) scripts/layout_picture.py $(REDUCED_DEF) doc/layout_reduced.png --revision reduced

# Pin lists of both revisions for the integration notes, from their final DEFs
.PHONY: pin-list
pin-list:
	python3 scripts/pin_list.py $(FINAL_DEF) --title "Pins of the base outline" --out doc/pins_base.rst
	python3 scripts/pin_list.py $(REDUCED_DEF) --title "Pins of the reduced outline" --out doc/pins_reduced.rst

# Functional ECO on a revision's routed database, outside make signoff and make ci
include eco/eco.mk
include eco/metal.mk
include flow/csi8.mk
