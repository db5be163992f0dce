# The 8-lane derivative csi8: the released RTL with ECO 2 and csi8's own patch applied to a copy,
# laid out with its own settings (flow/csi8_config.mk) in build/csi8. Every target of the base runs
# for csi8 as csi8-TARGET, for example make csi8-place or make csi8-check-floorplan.
# Included at the end of the Makefile.

CSI8_BUILD   = build/csi8
CSI8_SOURCE  = $(CSI8_BUILD)/source
CSI8_DESIGN  = $(CSI8_BUILD)/design.json
CSI8_PATCHES = tb/busy_run.patch csi8/csi8.patch

# Patched copy of the RTL, bench, model and design file
$(CSI8_SOURCE)/patched: $(CSI8_PATCHES) design.json $(wildcard rtl/*.sv rtl/*.svh) tb/csi_tb.sv $(wildcard model/*.py)
	rm -rf $(CSI8_SOURCE)
	mkdir -p $(CSI8_SOURCE)
	cp -r rtl tb model design.json $(CSI8_SOURCE)/
	for patch in $(CSI8_PATCHES); do patch -p1 -s -d $(CSI8_SOURCE) < $$patch || exit 1; done
	grep -q 'localparam int LANES = 8;' $(CSI8_SOURCE)/rtl/csi_pkg.sv
	touch $@

# Its design file, with the RTL and bench paths in the copy
$(CSI8_DESIGN): $(CSI8_SOURCE)/patched
	python3 -c 'import json; source = "$(CSI8_SOURCE)/"; design = json.load(open(source + "design.json")); \
	    design["files"] = [source + path for path in design["files"]]; design["inc"] = [source + path for path in design["inc"]]; \
	    design["bench"]["files"] = [source + path for path in design["bench"]["files"]]; \
	    design["bench"]["inc"] = [source + path for path in design["bench"]["inc"]]; \
	    json.dump(design, open("$@", "w"), indent=2)'

.PHONY: csi8-source
csi8-source: $(CSI8_DESIGN)

CSI8 = $(MAKE) --no-print-directory DESIGN=csi8 DESIGN_FILE=$(CSI8_DESIGN) FLOW_CONFIG=flow/csi8_config.mk \
    FLOW_SDC=constraints/csi8_flow.sdc DESIGN_LAYOUT_SETTINGS='flow/config.mk flow/csi8_floorplan.tcl flow/csi8_global_place.tcl flow/csi8_place_repair.tcl $(CSI8_REPAIR_HOOK)' \
    DESIGN_CTS_SCRIPTS='flow/csi8_cts.tcl $(CSI8_REPAIR_HOOK)' DESIGN_ROUTE_SCRIPTS='flow/csi8_route.tcl $(CSI8_REPAIR_HOOK)' \
    CSI8_REPAIR_HOOK=$(CSI8_REPAIR_HOOK)

csi8-%: csi8-source
	$(CSI8) $*

# Function of csi8: the whole bench on the patched copy, with its workload figures, mutants and coverage
.PHONY: csi8-function
csi8-function: csi8-source
	signoff run signoff/csi8.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(CSI8_BUILD)/signoff_function

# Picture of csi8's final layout for doc/, drawn without the base's strip
CSI8_PICTURE_DEF ?= $(CSI8_BUILD)/results/6_final.def
CSI8_PICTURE     ?= doc/layout_csi8.png

.PHONY: csi8-pictures
csi8-pictures:
	$(PYTHON_EXE) scripts/layout_picture.py $(CSI8_PICTURE_DEF) $(CSI8_PICTURE) --revision csi8

# Unit benches of the 8-lane copy, among them those that catch the mutants that csi8's bench cannot reach
.PHONY: csi8-unit
csi8-unit: csi8-source
	sh tests/unit/run_csi8.sh $(CSI8_SOURCE) $(CSI8_BUILD)/unit

# Worst path of each lane through the shared nets, on the database of a stage (3_place, 4_cts or 5_1_grt)
STAGE ?= 5_1_grt
.PHONY: csi8-lane-paths
csi8-lane-paths: csi8-source
	$(CSI8) flow-run RUN_SCRIPT=scripts/lane_paths.tcl CSI_STAGE=$(STAGE)

# Own checks of csi8's final layout: floorplan targets, utilization and SLVT, spares, clock tree,
# scan shift through every chain and the four-state reset simulation
CSI8_CHECKS = check-floorplan-final check-util check-spares-final check-clock-tree check-scan check-reset

.PHONY: csi8-own-checks
csi8-own-checks: csi8-source
	@failed=""; \
	for check in $(CSI8_CHECKS); do \
	    echo "== csi8 $$check"; \
	    $(CSI8) $$check || failed="$$failed $$check"; \
	done; \
	echo "== csi8 own checks, failed:$${failed:- none}"; \
	test -z "$$failed"
