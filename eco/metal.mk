# Metal-only ECO on a revision's routed database, with spare cells. The RTL, bench and model stay as
# they are: the patch goes to a copy (eco/eco.mk), which is synthesized for the proofs. The cone
# that the change needs, written over the registers of the start netlist, is mapped onto the spare
# cells' types, put onto free spares by flow/eco_spares.tcl, and its nets routed on M2 to M5 with
# every other wire held. The base's cell list is replayed on the reduced revision.
#   make eco-metal ECO_PATCH=eco/NAME.patch ECO_REVISION=csi|csi_reduced
# Included at the end of the Makefile, after eco/eco.mk.

ECO_CONE    ?= $(basename $(ECO_PATCH))_cone.sv
ECO_BIND    ?= $(basename $(ECO_PATCH))_bind.tcl

# Longest wire between two cells of a cone net before a spare buffer goes in, in um. At SS a
# spare BUFx4 takes 65 to 110 ps over 50 to 90 um of M4 and M5, and ECO 2's path of about
# 300 um came out 60 ps faster with four of them than with five.
ECO_SEGMENT ?= 80

SPARE_TYPES = INVx2_ASAP7_75t_R,BUFx4_ASAP7_75t_R,NAND2x1_ASAP7_75t_R,NOR2x1_ASAP7_75t_R,AOI22x1_ASAP7_75t_R,OAI22x1_ASAP7_75t_R,XOR2x2_ASAP7_75t_R
SPARE_LIBS  = $(foreach family,INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120, \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family).lib.gz)

ECO_MAP_DIR = $(ECO)/map
ECO_MODULES = $(shell sed -n 's/^set eco_modules {\(.*\)}$$/\1/p' $(ECO_BIND) 2>/dev/null)
ECO_MAPPED  = $(foreach module,$(ECO_MODULES),$(ECO_MAP_DIR)/$(module).v)

.PHONY: eco-map eco-metal eco-metal-connect eco-metal-route

# The spare types' slow Liberty, a run-time copy for the mapping only
$(ECO_MAP_DIR)/spare_cells.lib: scripts/spare_liberty.py
	mkdir -p $(ECO_MAP_DIR)
	python3 scripts/spare_liberty.py $@ $(SPARE_TYPES) $(SPARE_LIBS)

$(ECO_MAP_DIR)/%.v: $(ECO_CONE) $(ECO_MAP_DIR)/spare_cells.lib
	$(ECO_MAP) --lib $(ECO_MAP_DIR)/spare_cells.lib --top $* -o $@ $(ECO_CONE) > $(ECO_MAP_DIR)/$*.log 2>&1 \
	    || (tail -20 $(ECO_MAP_DIR)/$*.log; exit 1)
	grep -E '^\s*\w+_ASAP7_75t_\w+ ' $@ | awk '{print $$1}' | sort | uniq -c | sed 's/^/$*: /'

eco-map: $(ECO_MAPPED)

# Connectivity on the start database; the reduced revision takes the base's cell list
ECO_CELLS_REPLAY = $(if $(filter csi_reduced,$(ECO_REVISION)),$(ECO)/csi/results/eco_cells.txt)

ECO_METAL_FLOW = $(ECO_FLOW) \
    CSI_ECO_MAPPED='$(abspath $(ECO_MAPPED))' \
    CSI_ECO_BIND=$(ECO_BIND) \
    CSI_ECO_SEGMENT=$(ECO_SEGMENT) \
    CSI_ECO_CELLS=$(ECO_CELLS_REPLAY)

$(ECO_RESULTS)/eco_patched.def: $(ECO_MAPPED) $(ECO_BIND) eco/metal.mk $(ECO_START)/6_final.odb flow/eco_spares.tcl flow/netlist_query.tcl $(ECO_CELLS_REPLAY)
	rm -rf $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_METAL_FLOW) run RUN_SCRIPT=flow/eco_spares.tcl RUN_LOG_NAME_STEM=6_0_eco_spares > /dev/null \
	    || (tail -20 $(ECO_BUILD)/logs/6_0_eco_spares.log; exit 1)
	cat $(ECO_BUILD)/reports/eco_spares.txt

eco-metal-connect: $(ECO_RESULTS)/eco_patched.def

# Routing of the changed nets on M2 to M5, every other shape held, and the comparison with the start
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef

$(ECO_RESULTS)/eco_routed.def: $(ECO_RESULTS)/eco_patched.def flow/eco_route.sh flow/eco_route.tcl flow/eco_route_check.tcl \
        scripts/eco_def.py $(ECO_ROUTE_WIRING_HOOK)
	OPENROAD_EXE=$(PNR_EXE) ECO_ROUTE_WIRING_HOOK=$(ECO_ROUTE_WIRING_HOOK) NUM_CORES=$(LAYOUT_THREADS) \
	    TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef SC_LEF=$(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	    ADDITIONAL_LEFS="$(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(ASAP7_LEF)/$(lef).lef)" \
	    ECO_DEF_IN=$(ECO_RESULTS)/eco_patched.def ECO_ROUTE_NETS=$(ECO_RESULTS)/eco_route_nets.txt \
	    ECO_TAPS=$(ECO_RESULTS)/eco_taps.txt ECO_DEF_OUT=$@ ECO_REPORT=$(ECO_BUILD)/reports/eco_route.txt \
	    ECO_WORK_DIR=$(ECO_BUILD)/eco_route flow/eco_route.sh > /dev/null \
	    || (tail -30 $(ECO_BUILD)/reports/eco_route.txt; exit 1)
	grep -E '^  (tap|router|design rule|wiring|changed|shapes on V5|COMPARE)|ECO ROUTE' $(ECO_BUILD)/reports/eco_route.txt

eco-metal-route: $(ECO_RESULTS)/eco_routed.def

# The routed DEF as the stage's database, then the flow's final report and GDS merge. The general
# ECO stage owns the rule for 6_1_fill.odb, so this one is marked by a file of its own.
$(ECO_RESULTS)/eco_final.done: $(ECO_RESULTS)/eco_routed.def flow/eco_finish.tcl
	cp $(ECO_START)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW) run RUN_SCRIPT=flow/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish CSI_ECO_ROUTED_DEF=$(abspath $<) > /dev/null \
	    || (tail -20 $(ECO_BUILD)/logs/6_0_eco_finish.log; exit 1)
	$(ECO_FLOW) do-6_report do-gds
	touch $@

eco-metal: $(ECO_RESULTS)/eco_final.done

# The copy's design file at the 1.2 GHz grade, for the ECO's fast configurations
$(ECO)/design_fast.json: $(ECO_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py $(ECO_DESIGN) $@

eco-source-fast: $(ECO)/design_fast.json

# Proofs of a metal-only ECO: the ECO netlist against the patched RTL (scan held), against its start
# netlist with the moved loads put back on their old nets (scan free, so the chains are proved too),
# and, on the reduced revision, against the base's ECO netlist (scan free). The second proof runs
# again on a copy with two scan inputs swapped, where it must fail.
.PHONY: eco-metal-equivalence eco-metal-equivalence-bad eco-metal-revision eco-metal-clock-tree eco-metal-scan eco-metal-reset

# Own checks of the ECO layout: the clock tree, scan shift through every chain, and the four-state
# reset simulation of the patched synthesis and of the layout
eco-metal-clock-tree: eco-clock-tree
eco-metal-scan: eco-scan
eco-metal-reset: eco-reset

eco-metal-equivalence:
	$(EQUIVALENCE) $(ECO)/rtl_files.f $(ECO_NETLIST) $(ECO_V) $(ECO)/synth/stages $(ECO_BUILD)/equivalence_rtl
	python3 scripts/eco_restore.py $(ECO_V) $(ECO_RESULTS)/eco_loads.txt $(ECO_BUILD)/restored.v
	NUM_CORES=$(NUM_CORES) $(REVISION_EQUIVALENCE) $(ECO_START)/6_final.v $(ECO_BUILD)/restored.v $(ECO_BUILD)/equivalence_start

eco-metal-equivalence-bad:
	python3 scripts/eco_restore.py $(ECO_V) $(ECO_RESULTS)/eco_loads.txt $(ECO_BUILD)/restored.v
	NUM_CORES=$(NUM_CORES) tests/cases/revision_faults/run_equivalence.sh $(ECO_START)/6_final.v $(ECO_BUILD)/restored.v $(ECO_BUILD)/equivalence_faults

eco-metal-revision:
	NUM_CORES=$(NUM_CORES) $(REVISION_EQUIVALENCE) $(ECO)/csi/results/6_final.v $(ECO)/csi_reduced/results/6_final.v $(ECO)/equivalence_revision
