# ==========================================================================
# top.mk
# Make targets of the stage top level
# ==========================================================================

MRS_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

MRS_TOP_TARGETS = mrs-synth mrs-floorplan mrs-pdn mrs-scan mrs-place \
                  mrs-cts mrs-rebalance mrs-route mrs-eco mrs-slew mrs-final \
                  mrs-check-floorplan mrs-picture mrs-final-picture mrs-clean \
                  mrs_eco-gds

# --------------------------------------------------------------------------
# Entry
# --------------------------------------------------------------------------

# The stages run in a make of their own that reads config.mk, so that the
# top's ORFS settings never reach another flow in the same make.
ifeq ($(MRS_TOP_STAGE),)

.PHONY: $(MRS_TOP_TARGETS)
$(MRS_TOP_TARGETS):
	+@$(MAKE) --no-print-directory -f $(MRS_TOP_DIR)/top.mk MRS_TOP_STAGE=1 $@

else

include $(MRS_TOP_DIR)/config.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD  ?= $(MRS_ROOT)/build/mrs
TOP_ORFS    = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_ORFS)/results/asap7/mrs/base
TOP_LOGS    = $(TOP_BUILD)/logs
TOP_REPORTS = $(TOP_BUILD)/reports

export TOP_BUILD TOP_REPORTS

OPENROAD_STAGE = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(MRS_TOP_DIR)/config.mk \
            WORK_HOME=$(TOP_ORFS) \
            NUM_CORES=$(TOP_THREADS) \
            DONT_USE_CELLS="$(TOP_DONT_USE)"

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(SDC_FILE) $(SLICE_LIB_SLOW) $(SLICE_LEF) $(MRS_TOP_DIR)/config.mk
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/mrs/base/synth_stat.txt $(TOP_REPORTS)/synth_stat.txt

mrs-synth: $(TOP_BUILD)/synth.v

# --------------------------------------------------------------------------
# Own stages
# --------------------------------------------------------------------------

# One OpenROAD session a stage: name, input
define top_stage
$(TOP_BUILD)/$(1).odb: $(2) $(MRS_TOP_DIR)/$(1).tcl $(MRS_TOP_DIR)/load.tcl $(MRS_TOP_DIR)/config.mk
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	TOP_INPUT=$(2) TOP_OUTPUT=$$@ $(OPENROAD_STAGE) $(MRS_TOP_DIR)/$(1).tcl 2>&1 | tee $(TOP_LOGS)/$(1).log

mrs-$(1): $(TOP_BUILD)/$(1).odb
endef

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth.v))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,scan,$(TOP_BUILD)/pdn.odb))
$(eval $(call top_stage,place,$(TOP_BUILD)/scan.odb))

$(TOP_BUILD)/scan.odb $(TOP_BUILD)/place.odb: $(MRS_ROOT)/flow/common/scan.tcl
$(TOP_BUILD)/cts.odb: $(MRS_ROOT)/flow/common/clock.tcl

# --------------------------------------------------------------------------
# Clock tree, routing and final stage
# --------------------------------------------------------------------------

# One session a stage with both corners: name, input, script, and a script
# of a second session on the written database. A timing command that found
# no object leaves no database.
define top_back_stage
$(TOP_BUILD)/$(1).odb: $(2) $(MRS_TOP_DIR)/$(3).tcl $(MRS_TOP_DIR)/corners.tcl $(MRS_TOP_DIR)/balance.tcl \
                       $(MRS_TOP_DIR)/figures.tcl $(MRS_TOP_DIR)/config.mk $(SLICE_LIB_FAST)
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	TOP_INPUT=$(2) TOP_OUTPUT=$$@ $(OPENROAD_STAGE) $(MRS_TOP_DIR)/$(3).tcl 2>&1 | tee $(TOP_LOGS)/$(1).log
	@! grep -n 'STA-0[0-9]*\].*not found' $(TOP_LOGS)/$(1).log
	$(if $(4),TOP_INPUT=$$@ TOP_OUTPUT=$$@ $(OPENROAD_STAGE) $(MRS_TOP_DIR)/$(4).tcl 2>&1 | tee $(TOP_LOGS)/$(4).log)
	$(if $(4),@! grep -n 'STA-0[0-9]*\].*not found' $(TOP_LOGS)/$(4).log)

mrs-$(1): $(TOP_BUILD)/$(1).odb
endef

$(eval $(call top_back_stage,cts,$(TOP_BUILD)/place.odb,cts))
$(eval $(call top_back_stage,rebalance,$(TOP_BUILD)/cts.odb,rebalance))
$(eval $(call top_back_stage,route,$(TOP_BUILD)/rebalance.odb,route))
$(eval $(call top_back_stage,eco,$(TOP_BUILD)/route.odb,eco))
$(eval $(call top_back_stage,final,$(TOP_BUILD)/slew.odb,finish,vt_swap))

# Long-wire slew on the routed top: a check session, and while it lists
# loads, a buffer session, at most twice. The last check reports the state
# that the final stage takes.
$(TOP_BUILD)/slew.odb: $(TOP_BUILD)/eco.odb $(MRS_TOP_DIR)/slew.tcl $(MRS_TOP_DIR)/corners.tcl \
                       $(MRS_TOP_DIR)/config.mk
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	cp $< $@.work
	for round in 1 2 3; do \
	  rm -f $(TOP_REPORTS)/slew_loads_$$round.txt; \
	  TOP_INPUT=$@.work TOP_OUTPUT=$@.work TOP_CORNERS=slow TOP_SLEW_STEP=check TOP_SLEW_ROUND=$$round \
	    $(OPENROAD_STAGE) $(MRS_TOP_DIR)/slew.tcl 2>&1 | tee $(TOP_LOGS)/slew_check_$$round.log; \
	  loads=$$(sed -n 's/^round .* long \([0-9]*\) short .*/\1/p' $(TOP_REPORTS)/slew_loads_$$round.txt); \
	  if [ -z "$$loads" ]; then echo "slew: no count in $(TOP_REPORTS)/slew_loads_$$round.txt"; exit 1; fi; \
	  if [ "$$loads" -eq 0 ] || [ $$round -eq 3 ]; then break; fi; \
	  TOP_INPUT=$@.work TOP_OUTPUT=$@.work TOP_SLEW_STEP=buffer TOP_SLEW_ROUND=$$round \
	    $(OPENROAD_STAGE) $(MRS_TOP_DIR)/slew.tcl 2>&1 | tee $(TOP_LOGS)/slew_buffer_$$round.log; \
	done
	mv $@.work $@

mrs-slew: $(TOP_BUILD)/slew.odb


# The final stage's second session works on the written database and SPEF,
# since an extraction in it would drop the router's patches.
$(TOP_BUILD)/final.odb: $(MRS_TOP_DIR)/vt_swap.tcl

# Clock report, one corner a session: stage, corner
define top_clock_report
$(TOP_REPORTS)/$(1)_clock_$(2).rpt: $(TOP_BUILD)/$(1).odb $(MRS_ROOT)/scripts/top_clock_report.tcl
	TOP_CORNERS=$(2) TOP_INPUT=$(TOP_BUILD)/$(1).odb \
	CLOCK_REPORT_SPEF=$(if $(filter final,$(1)),$(TOP_BUILD)/final.spef) CLOCK_REPORT_FILE=$$@ \
	  $(OPENROAD_STAGE) $(MRS_ROOT)/scripts/top_clock_report.tcl 2>&1 | tee $(TOP_LOGS)/$(1)_clock_$(2).log

mrs-$(1): $(TOP_REPORTS)/$(1)_clock_$(2).rpt
endef

$(foreach stage,cts final,$(foreach corner,slow fast,$(eval $(call top_clock_report,$(stage),$(corner)))))

$(TOP_BUILD)/cts.odb: $(SLICE_CLOCK_SLOW) $(SLICE_CLOCK_FAST)
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# The platform's recipe streams the DEF from its results folder, where the
# layer file finds the LEFs, and merges the cell and slice GDS. The kit has
# no layout for the SRAMs, which stay empty cells as in the slice's GDS.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(SLICE_GDS)
	mkdir -p $(TOP_RESULTS) $(TOP_ORFS)/logs/asap7/mrs/base
	cp $(TOP_BUILD)/final.def $(TOP_RESULTS)/6_final.def
	rm -f $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds
	$(ORFS_MAKE) ADDITIONAL_GDS=$(SLICE_GDS) do-gds 2>&1 | tee $(TOP_LOGS)/gds.log
	@! grep -n 'ERROR' $(TOP_LOGS)/gds.log
	cp $(TOP_RESULTS)/6_final.gds $@

mrs-final: $(TOP_BUILD)/final.gds

# The top after the late change is the same database with the changed
# slice in place of the frozen one: its layout is the top's DEF streamed
# again in a results folder of its own, merged with the changed slice's
# GDS. The changed slice keeps the frozen outline, pins and pin order, so
# the frozen slice's abstract in the top's settings still fits it.
TOP_ECO_BUILD   ?= $(MRS_ROOT)/build/mrs_eco
TOP_ECO_ORFS     = $(TOP_ECO_BUILD)/orfs
TOP_ECO_RESULTS  = $(TOP_ECO_ORFS)/results/asap7/mrs/base
SLICE_ECO_GDS   ?= $(MRS_ROOT)/build/mrs_slice_eco/final.gds

$(TOP_ECO_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(SLICE_ECO_GDS)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_ORFS)/logs/asap7/mrs/base $(TOP_ECO_BUILD)/logs
	cp $(TOP_BUILD)/final.def $(TOP_ECO_RESULTS)/6_final.def
	rm -f $(TOP_ECO_RESULTS)/6_1_merged.gds $(TOP_ECO_RESULTS)/6_final.gds
	$(ORFS_MAKE) WORK_HOME=$(TOP_ECO_ORFS) ADDITIONAL_GDS=$(SLICE_ECO_GDS) do-gds 2>&1 | tee $(TOP_ECO_BUILD)/logs/gds.log
	@! grep -n 'ERROR' $(TOP_ECO_BUILD)/logs/gds.log
	cp $(TOP_ECO_RESULTS)/6_final.gds $@

mrs_eco-gds: $(TOP_ECO_BUILD)/final.gds

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

mrs-check-floorplan: $(TOP_BUILD)/place.odb
	python3 $(MRS_ROOT)/scripts/check_top_floorplan.py \
	  --def $(TOP_BUILD)/place.def \
	  --lef $(SLICE_LEF) \
	  --config $(MRS_TOP_DIR)/config.mk

# --------------------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------------------

# Drawn wide enough for the cells to show, then reduced
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb $(MRS_TOP_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_INPUT=$< TOP_OUTPUT=$(TOP_BUILD)/place_full.png \
	  openroad -no_init -no_splash -gui -exit $(MRS_TOP_DIR)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1
	convert $(TOP_BUILD)/place_full.png -resize 1600x $@

mrs-picture: $(TOP_BUILD)/place.png

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb $(MRS_TOP_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_INPUT=$< TOP_OUTPUT=$(TOP_BUILD)/final_full.png \
	  openroad -no_init -no_splash -gui -exit $(MRS_TOP_DIR)/picture.tcl > $(TOP_LOGS)/final_picture.log 2>&1
	convert $(TOP_BUILD)/final_full.png -resize 1600x $@

mrs-final-picture: $(TOP_BUILD)/final.png

mrs-clean:
	rm -rf $(TOP_BUILD)

.PHONY: $(MRS_TOP_TARGETS)
.DELETE_ON_ERROR:

endif
