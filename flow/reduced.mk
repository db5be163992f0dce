# Reduced revision (csi_reduced): the base's routed database cut to the reduced outline by
# flow/reduced.tcl, then the flow's own final report and GDS merge in its own build folder.
# Included at the end of the Makefile, so that its targets never become the default goal.

REDUCED         = build/csi_reduced
REDUCED_RESULTS = $(REDUCED)/results

# The base's routed database, and its extraction by the sign-off run of the base
BASE_ODB      ?= $(RESULTS)/6_final.odb
BASE_SPEF_DIR ?= build/signoff/csi/parasitics

# Repair and routing rounds at most; each round is judged on extracted wires
REDUCED_ROUNDS ?= 3

# 1 only for trials on a base that was not laid out for the reduced outline
REDUCED_TRIAL ?= 0

# The outline values are expanded by the flow's make, from flow/config.mk: only the die differs
# from the base, since the base's core already ends at the reduced outline's core top.
REDUCED_FLOW = $(FLOW) \
    WORK_HOME=$(REDUCED) \
    RESULTS_DIR=$(REDUCED_RESULTS) \
    LOG_DIR=$(REDUCED)/logs \
    REPORTS_DIR=$(REDUCED)/reports \
    OBJECTS_DIR=$(REDUCED)/objects \
    DIE_AREA='0 0 $$(CSI_DIE_WIDTH) $$(CSI_REDUCED_HEIGHT)' \
    CSI_BASE_ODB=$(BASE_ODB) \
    CSI_BASE_SPEF_SLOW=$(BASE_SPEF_DIR)/SS.spef \
    CSI_BASE_SPEF_FAST=$(BASE_SPEF_DIR)/FF.spef \
    CSI_REDUCED_ROUNDS=$(REDUCED_ROUNDS) \
    CSI_REDUCED_TRIAL=$(REDUCED_TRIAL)

.PHONY: reduced reduced-gds-check

reduced: $(REDUCED_RESULTS)/6_final.gds reduced-gds-check

# The stage runs again when its inputs or settings change, also for another base given by name
REDUCED_INPUTS = $(abspath $(BASE_ODB)) $(abspath $(BASE_SPEF_DIR)) $(REDUCED_ROUNDS) $(REDUCED_TRIAL) \
    $(CSI_DIE_WIDTH) $(CSI_DIE_HEIGHT) $(CSI_REDUCED_HEIGHT)

$(REDUCED)/inputs.txt: reduced-inputs
	mkdir -p $(REDUCED)
	echo '$(REDUCED_INPUTS)' | cmp -s - $@ || echo '$(REDUCED_INPUTS)' > $@

.PHONY: reduced-inputs
reduced-inputs:

$(REDUCED_RESULTS)/6_1_fill.odb: $(REDUCED)/inputs.txt $(BASE_ODB) flow/reduced.tcl flow/config.mk flow/route_rounds.tcl
	rm -rf $(REDUCED_RESULTS) $(REDUCED)/logs $(REDUCED)/reports
	mkdir -p $(REDUCED_RESULTS) $(REDUCED)/logs $(REDUCED)/reports
	$(REDUCED_FLOW) run RUN_SCRIPT=flow/reduced.tcl RUN_LOG_NAME_STEM=6_0_reduced > /dev/null \
	    || (tail -20 $(REDUCED)/logs/6_0_reduced.log; exit 1)
	cat $(REDUCED)/reports/reduced_summary.txt

# Final database, DEF, netlist and extraction, then the GDS merge from the DEF in the same folder
$(REDUCED_RESULTS)/6_final.gds: $(REDUCED_RESULTS)/6_1_fill.odb
	$(REDUCED_FLOW) do-6_report do-gds

# A GDS merged from a DEF whose LEF paths don't resolve keeps its cells but loses the routing
# vias, with a warning only. Every via layer of the revision must hold at least 95% of the
# base's cuts, since only the nets at the cut edge and the repairs were routed again.
BASE_GDS ?= $(dir $(BASE_ODB))6_final.gds
PYTHON_EXE ?= python3

reduced-gds-check: $(REDUCED_RESULTS)/6_final.gds
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
	    layouts = [db.Layout() for path in sys.argv[1:3]]; \
	    [layout.read(path) for layout, path in zip(layouts, sys.argv[1:3])]; \
	    cuts = lambda layout, number: sum(1 for shape in layout.top_cell().begin_shapes_rec(layout.layer(number, 0))); \
	    counts = {"V%d" % level: [cuts(layout, 21 if level == 1 else 10 * level + 5) for layout in layouts] for level in range(1, 9)}; \
	    print("gds cuts, base and revision: " + ", ".join("%s %d %d" % (name, *pair) for name, pair in counts.items())); \
	    short = [name for name, (base, revision) in counts.items() if revision < 0.95 * base]; \
	    print("gds vias: " + ("short on " + " ".join(short) if short else "every layer within 5% of the base")); \
	    sys.exit(1 if short else 0)' $(BASE_GDS) $<
