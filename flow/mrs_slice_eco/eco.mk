# ==========================================================================
# eco.mk
# ECO stages of the late change on the frozen slice
# ==========================================================================
# Included from eco/eco.mk, after flow/flow.mk, whose settings and stamps it
# uses. The frozen slice is read as plain files and never remade here, so
# its folder can be pointed at an older run (ECO_FROZEN=build/mrs_slice_r009).

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
ECO_FROZEN            ?= build/mrs_slice
MRS_SLICE_ECO_BUILD   ?= build/mrs_slice_eco
MRS_SLICE_ECO_CORES   ?= 7
MRS_SLICE_ECO_PADDING ?= 4
MRS_SLICE_ECO_RTL      = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(MRS_SLICE_RTL))

mrs_slice_eco_frozen   = $(ECO_FROZEN)/final.odb $(ECO_FROZEN)/synth.v

# Repair settings as in the frozen slice, threads aside
mrs_slice_eco_settings = NUM_CORES=$(MRS_SLICE_ECO_CORES) \
                         ECO_CELL_PADDING=$(MRS_SLICE_ECO_PADDING) \
                         HOLD_SLACK_MARGIN=$(MRS_SLICE_HOLD_MARGIN_PS) \
                         DETAILED_ROUTE_END_ITERATION=$(MRS_SLICE_ROUTE_ITERATIONS)

mrs_slice_eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(abspath $(MRS_SLICE_CONFIG)) \
    WORK_HOME=$(abspath $(MRS_SLICE_ECO_BUILD))/orfs \
    VERILOG_FILES="$(abspath $(MRS_SLICE_ECO_RTL))" \
    DONT_USE_CELLS="$(MRS_DONT_USE_CELLS)" \
    SLICE_BUILD=$(abspath $(MRS_SLICE_ECO_BUILD)) \
    ECO_FROZEN_ODB=$(abspath $(ECO_FROZEN))/final.odb \
    ECO_FROZEN_SYNTH=$(abspath $(ECO_FROZEN))/synth.v \
    $(mrs_slice_eco_settings) \
    $(MRS_SLICE_ORFS_ARGS)

mrs_slice_eco_results = $(MRS_SLICE_ECO_BUILD)/orfs/results/asap7/mrs_slice/base
mrs_slice_eco_reports = $(MRS_SLICE_ECO_BUILD)/orfs/reports/asap7/mrs_slice/base
mrs_slice_eco_log     = $(MRS_SLICE_ECO_BUILD)/orfs/logs/asap7/mrs_slice/base

# run SCRIPT, STEM: one OpenROAD session, its log kept as MRS_SLICE_ECO_BUILD/STEM.log
define mrs_slice_eco_session
	$(mrs_slice_eco_orfs) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3)
	cp $(mrs_slice_eco_log)/$(2).log $(MRS_SLICE_ECO_BUILD)/$(2).log
	@! grep -n 'STA-0[0-9]*\].*not found' $(MRS_SLICE_ECO_BUILD)/$(2).log
	@! grep -n '^\[ERROR' $(MRS_SLICE_ECO_BUILD)/$(2).log
endef

mrs_slice_eco_common = $(MRS_SLICE_CONFIG) $(MRS_SLICE_SDC) $(MRS_SLICE_COMMON) \
                       flow/mrs_slice/figures.tcl

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------
# The same ORFS settings and cell list as the frozen slice's synthesis
$(MRS_SLICE_ECO_BUILD)/synth.hash: $(ECO_SRC)/.patched FORCE
	$(call content_stamp,$(MRS_SLICE_ECO_RTL) $(MRS_SLICE_SDC),$(MRS_SLICE_ECO_RTL) $(MRS_DONT_USE_CELLS) $(mrs_slice_synth_settings))

$(MRS_SLICE_ECO_BUILD)/synth.v: $(MRS_SLICE_ECO_BUILD)/synth.hash
	$(mrs_slice_eco_orfs) clean_synth synth
	cp $(mrs_slice_eco_results)/1_2_yosys.v $@
	cp $(mrs_slice_eco_reports)/synth_stat.txt $(MRS_SLICE_ECO_BUILD)/synth_stat.txt

.PHONY: mrs_slice_eco-synth
mrs_slice_eco-synth: $(MRS_SLICE_ECO_BUILD)/synth.v

# --------------------------------------------------------------------------
# Patch of the frozen database
# --------------------------------------------------------------------------
# Each netlist is dumped flat in a session of its own, and the patch session
# compares the dumps before it opens the frozen database.
mrs_slice_eco_patch_inputs = $(MRS_SLICE_ECO_BUILD)/synth.v $(mrs_slice_eco_frozen) $(mrs_slice_eco_common) \
                             flow/mrs_slice_eco/netlist.tcl flow/mrs_slice_eco/patch.tcl \
                             flow/mrs_slice_eco/reroute.tcl

# dump NETLIST, STEM: flat dump of a synthesized netlist as MRS_SLICE_ECO_BUILD/STEM.txt
define mrs_slice_eco_dump
	$(call mrs_slice_eco_session,flow/mrs_slice_eco/netlist.tcl,$(2),ECO_NETLIST=$(abspath $(1)) \
	    ECO_NETLIST_DUMP=$(abspath $(MRS_SLICE_ECO_BUILD))/$(2).txt)
endef

$(MRS_SLICE_ECO_BUILD)/patch.hash: $(MRS_SLICE_ECO_BUILD)/synth.v FORCE
	$(call content_stamp,$(mrs_slice_eco_patch_inputs),$(mrs_slice_eco_settings))

$(MRS_SLICE_ECO_BUILD)/patch.odb: $(MRS_SLICE_ECO_BUILD)/patch.hash
	$(call mrs_slice_eco_dump,$(ECO_FROZEN)/synth.v,frozen_netlist)
	$(call mrs_slice_eco_dump,$(MRS_SLICE_ECO_BUILD)/synth.v,patched_netlist)
	$(call mrs_slice_eco_session,flow/mrs_slice_eco/patch.tcl,patch)

.PHONY: mrs_slice_eco-patch
mrs_slice_eco-patch: $(MRS_SLICE_ECO_BUILD)/patch.odb

# --------------------------------------------------------------------------
# Detailed route of the changed nets
# --------------------------------------------------------------------------
mrs_slice_eco_route_inputs = $(MRS_SLICE_ECO_BUILD)/patch.odb $(mrs_slice_eco_common) \
                             flow/mrs_slice_eco/route.tcl flow/mrs_slice_eco/reroute.tcl

$(MRS_SLICE_ECO_BUILD)/route.hash: $(MRS_SLICE_ECO_BUILD)/patch.odb FORCE
	$(call content_stamp,$(mrs_slice_eco_route_inputs),$(mrs_slice_eco_settings))

$(MRS_SLICE_ECO_BUILD)/route.odb: $(MRS_SLICE_ECO_BUILD)/route.hash
	$(call mrs_slice_eco_session,flow/mrs_slice_eco/route.tcl,route)

.PHONY: mrs_slice_eco-route
mrs_slice_eco-route: $(MRS_SLICE_ECO_BUILD)/route.odb

# --------------------------------------------------------------------------
# Repair on extracted parasitics
# --------------------------------------------------------------------------
mrs_slice_eco_repair_inputs = $(MRS_SLICE_ECO_BUILD)/route.odb $(mrs_slice_eco_common) \
                              flow/mrs_slice_eco/extract.tcl flow/mrs_slice_eco/eco.tcl \
                              flow/mrs_slice_eco/size.tcl flow/mrs_slice_eco/reroute.tcl

$(MRS_SLICE_ECO_BUILD)/eco.hash: $(MRS_SLICE_ECO_BUILD)/route.odb FORCE
	$(call content_stamp,$(mrs_slice_eco_repair_inputs),$(mrs_slice_eco_settings))

# Three rounds, each an extraction and a repair with its route. The first
# round repairs nets that the patch routed, and its own buffers and resized
# cells are timed only by estimate until they are routed: after it, R032
# missed setup by 84 ps and left 21 pins over the slew limit. The second
# round repairs the same way on extracted wires, and left 48.7 ps and 14
# pins (R032). The third sizes cells on the extracted wires alone. Each
# route shifts the router windows by another fraction of a gcell.
$(MRS_SLICE_ECO_BUILD)/eco.odb: $(MRS_SLICE_ECO_BUILD)/eco.hash
	$(call mrs_slice_eco_session,flow/mrs_slice_eco/extract.tcl,repair_before,ECO_FROM=route ECO_STEP=repair)
	$(call mrs_slice_eco_session,flow/mrs_slice_eco/eco.tcl,repair,ECO_FROM=route ECO_STEP=repair ECO_WINDOW_OFFSET=0.33)
	$(call mrs_slice_eco_session,flow/mrs_slice_eco/extract.tcl,resize_before,ECO_FROM=repair ECO_STEP=resize)
	$(call mrs_slice_eco_session,flow/mrs_slice_eco/eco.tcl,resize,ECO_FROM=repair ECO_STEP=resize ECO_WINDOW_OFFSET=0.17)
	$(call mrs_slice_eco_session,flow/mrs_slice_eco/extract.tcl,eco_before,ECO_FROM=resize ECO_STEP=eco)
	$(call mrs_slice_eco_session,flow/mrs_slice_eco/size.tcl,eco,ECO_FROM=resize ECO_STEP=eco ECO_WINDOW_OFFSET=0.25)

.PHONY: mrs_slice_eco-eco
mrs_slice_eco-eco: $(MRS_SLICE_ECO_BUILD)/eco.odb

# --------------------------------------------------------------------------
# Fill, final database, extraction and GDS
# --------------------------------------------------------------------------
# The frozen slice's own finish script and GDS recipe, on this folder
mrs_slice_eco_final_inputs = $(MRS_SLICE_ECO_BUILD)/eco.odb $(mrs_slice_eco_common) flow/mrs_slice/finish.tcl

# clock report STEM, CORNER: insertion delay and skew of the final slice
define mrs_slice_eco_clock_report
	$(call mrs_slice_eco_session,scripts/clock_report.tcl,$(1)_clock_$(2),CORNERS=$(2) \
	    CLOCK_REPORT_DB=$(abspath $(MRS_SLICE_ECO_BUILD))/final.odb \
	    CLOCK_REPORT_SPEF=$(abspath $(MRS_SLICE_ECO_BUILD))/final.spef \
	    CLOCK_REPORT_FILE=$(abspath $(MRS_SLICE_ECO_BUILD))/$(1)_clock_$(2).rpt)
endef

$(MRS_SLICE_ECO_BUILD)/final.hash: $(MRS_SLICE_ECO_BUILD)/eco.odb FORCE
	$(call content_stamp,$(mrs_slice_eco_final_inputs),$(mrs_slice_eco_settings))

$(MRS_SLICE_ECO_BUILD)/final.odb: $(MRS_SLICE_ECO_BUILD)/final.hash
	$(call mrs_slice_eco_session,flow/mrs_slice/finish.tcl,final)
	$(call mrs_slice_eco_clock_report,final,slow)
	$(call mrs_slice_eco_clock_report,final,fast)
	mkdir -p $(mrs_slice_eco_results)
	cp $(MRS_SLICE_ECO_BUILD)/final.def $(mrs_slice_eco_results)/6_final.def
	rm -f $(mrs_slice_eco_results)/6_1_merged.gds $(mrs_slice_eco_results)/6_final.gds
	$(mrs_slice_eco_orfs) do-gds
	cp $(mrs_slice_eco_results)/6_final.gds $(MRS_SLICE_ECO_BUILD)/final.gds

$(MRS_SLICE_ECO_BUILD)/final.gds $(MRS_SLICE_ECO_BUILD)/final.def $(MRS_SLICE_ECO_BUILD)/final.spef \
    $(MRS_SLICE_ECO_BUILD)/final.v: $(MRS_SLICE_ECO_BUILD)/final.odb

.PHONY: mrs_slice_eco-final
mrs_slice_eco-final: $(MRS_SLICE_ECO_BUILD)/final.odb

# --------------------------------------------------------------------------
# Views for the top
# --------------------------------------------------------------------------
# One corner a session, with the frozen slice's script. The typical corner
# is not among the flow's CORNERS, so its Liberty list is given here.
mrs_slice_eco_views        = $(MRS_SLICE_ECO_BUILD)/views/mrs_slice.lef \
                             $(foreach corner,slow fast typical,$(MRS_SLICE_ECO_BUILD)/views/mrs_slice_$(corner).lib)
mrs_slice_eco_views_inputs = $(MRS_SLICE_ECO_BUILD)/final.odb $(mrs_slice_eco_common) flow/mrs_slice/views.tcl

$(MRS_SLICE_ECO_BUILD)/views.hash: $(MRS_SLICE_ECO_BUILD)/final.odb FORCE
	$(call content_stamp,$(mrs_slice_eco_views_inputs),$(mrs_slice_eco_settings))

$(mrs_slice_eco_views) &: $(MRS_SLICE_ECO_BUILD)/views.hash
	$(call mrs_slice_eco_session,flow/mrs_slice/views.tcl,views_slow,CORNERS=slow)
	$(call mrs_slice_eco_session,flow/mrs_slice/views.tcl,views_fast,CORNERS=fast)
	$(call mrs_slice_eco_session,flow/mrs_slice/views.tcl,views_typical,CORNERS=typical \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)')

.PHONY: mrs_slice_eco-views
mrs_slice_eco-views: $(mrs_slice_eco_views)
