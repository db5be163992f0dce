# Hand-off views of one revision (REVISION = csi or csi_reduced) at one speed grade (GRADE empty for
# 1.0 GHz, fast for 1.2 GHz), from its final layout:
# make views REVISION=csi_reduced GRADE=fast

REVISION      ?= csi
GRADE         ?=
GRADE_SUFFIX   = $(if $(GRADE),_$(GRADE))
VIEWS_FROM    ?= build/$(REVISION)/results
VIEWS_DIR     ?= build/$(REVISION)/views
VIEWS_SIGNOFF ?= build/signoff/$(REVISION)$(GRADE_SUFFIX)
VIEWS_JOBS    ?= 4
STA           ?= sta

# Both grades share one layout, so their views share one folder: the physical views and the shift
# mode's SDC serve both, and each grade adds its own functional SDC and Liberty.
VIEWS_CORNERS = SS TT FF
VIEWS_FUNC    = func$(GRADE_SUFFIX)
VIEWS_MODES   = $(VIEWS_FUNC) shift

VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_KIT  = $(VIEWS_WORK)/kit.txt
VIEWS_ENV  = VIEWS_KIT=$(VIEWS_KIT) VIEWS_DB=$(VIEWS_FROM)/6_final.odb VIEWS_DEF=$(VIEWS_FROM)/6_final.def VIEWS_DIR=$(VIEWS_DIR)

VIEWS_SPEF    = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/csi_top_$(corner).spef)
VIEWS_SDC     = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/csi_top_$(mode).sdc)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/csi_top_$(VIEWS_FUNC)_$(corner).lib)
VIEWS_NETLIST = $(VIEWS_DIR)/csi_top.v $(VIEWS_DIR)/csi_top_physical.v
VIEWS_ALL     = $(VIEWS_DIR)/csi_top.gds $(VIEWS_DIR)/csi_top.lef $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) \
                $(VIEWS_LIBERTY) $(VIEWS_DIR)/source.txt

.PHONY: views check-views check-views-bad

views: $(VIEWS_ALL)

# Kit files as the flow has them
$(VIEWS_KIT): flow/config.mk
	mkdir -p $(VIEWS_WORK)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk CSI_BUILD=$(BUILD) \
	    print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-RCX_RULES print-ADDITIONAL_LIBS \
	    print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES > $@

# The layout the views come from
$(VIEWS_DIR)/source.txt: $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/6_final.def $(VIEWS_FROM)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	(echo "revision $(REVISION)"; cd $(VIEWS_FROM) && sha256sum 6_final.odb 6_final.def 6_final.gds) > $@

$(VIEWS_DIR)/csi_top.gds: $(VIEWS_FROM)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/csi_top.lef $(VIEWS_NETLIST) &: $(VIEWS_FROM)/6_final.odb flow/views_export.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) $(PNR_EXE) -exit -no_init flow/views_export.tcl > $(VIEWS_WORK)/export.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/export.log; exit 1)

# The sign-off's extraction runs in the open layout tool, since the layout tool's own extraction
# gave about 9% more wire capacitance than the sign-off's.
$(VIEWS_SPEF) &: $(VIEWS_FROM)/6_final.def $(VIEWS_KIT) flow/views_spef.tcl flow/views_kit.tcl
	$(VIEWS_ENV) $(OPENROAD) -no_splash -exit -no_init -threads 1 flow/views_spef.tcl > $(VIEWS_WORK)/spef.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/spef.log; exit 1)

$(VIEWS_SDC): $(VIEWS_DIR)/csi_top_%.sdc: $(VIEWS_FROM)/6_final.odb $(VIEWS_SPEF) constraints/csi_%.sdc $(wildcard constraints/*.sdc) \
        flow/views_sdc.tcl flow/views_kit.tcl
	$(VIEWS_ENV) VIEWS_MODE=$* $(PNR_EXE) -exit -no_init flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1)

$(VIEWS_LIBERTY): $(VIEWS_DIR)/csi_top_$(VIEWS_FUNC)_%.lib: $(VIEWS_FROM)/6_final.odb $(VIEWS_SPEF) constraints/csi_$(VIEWS_FUNC).sdc \
        $(wildcard constraints/*.sdc) flow/views_liberty.tcl flow/views_kit.tcl $(VIEWS_TIMING_HOOK)
	$(VIEWS_ENV) VIEWS_TIMING_HOOK=$(VIEWS_TIMING_HOOK) VIEWS_MODE=$(VIEWS_FUNC) VIEWS_CORNER=$* $(PNR_EXE) -exit -no_init flow/views_liberty.tcl \
	    > $(VIEWS_WORK)/liberty_$(VIEWS_FUNC)_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/liberty_$(VIEWS_FUNC)_$*.log; exit 1)

# Own check of the grade's views against the layout and the grade's sign-off run of the same layout
VIEWS_CHECK_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_FROM=$(VIEWS_FROM) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) VIEWS_KIT=$(VIEWS_KIT) \
    VIEWS_GRADE=$(GRADE) VIEWS_TIMING_HOOK=$(VIEWS_TIMING_HOOK) PNR_EXE=$(PNR_EXE) STA=$(STA) VIEWS_JOBS=$(VIEWS_JOBS)

check-views: $(VIEWS_ALL)
	python3 scripts/check_views.py --views $(VIEWS_DIR) --grade '$(GRADE)' --layout $(VIEWS_FROM) --signoff $(VIEWS_SIGNOFF) \
	    --kit $(VIEWS_KIT) --layout-tool $(PNR_EXE) --timer $(STA) --jobs $(VIEWS_JOBS) --work $(VIEWS_WORK)/check$(GRADE_SUFFIX)

# The same check on planted faults; it must fail on each
check-views-bad: $(VIEWS_ALL)
	$(VIEWS_CHECK_ENV) tests/cases/views_faults/run.sh $(VIEWS_WORK)/faults$(GRADE_SUFFIX)
