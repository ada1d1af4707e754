# ==========================================================================
# flow.mk
# Implementation stages of the slice partition
# ==========================================================================
# Each stage keeps a stamp of its inputs' content and is redone only when
# that stamp changes, so a touched but unchanged file costs nothing.

FLOW_HOME ?= /opt/orfs/flow

.PHONY: FORCE
.DELETE_ON_ERROR:
FORCE:

# --------------------------------------------------------------------------
# Slice settings
# --------------------------------------------------------------------------
MRS_SLICE_BUILD  ?= build/mrs_slice
MRS_SLICE_RTL    ?= $(sort $(wildcard rtl/mrs_slice*.sv)) \
                    rtl/mrs_sram_256x64.sv \
                    rtl/mrs_sram_256x32.sv \
                    rtl/mrs_clock_gate.sv \
                    rtl/mrs_sync.sv
MRS_SLICE_CONFIG ?= flow/mrs_slice/config.mk
MRS_SLICE_SDC     = constraints/mrs_slice.func.sdc constraints/mrs_slice.shift.sdc
MRS_SLICE_COMMON  = $(wildcard flow/common/*.tcl)

# DFFHQx4 has no scan twin. The platform assigns DONT_USE_CELLS after the
# design's config, so only the command line can extend it.
MRS_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

mrs_slice_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(abspath $(MRS_SLICE_CONFIG)) \
    WORK_HOME=$(abspath $(MRS_SLICE_BUILD))/orfs \
    VERILOG_FILES="$(abspath $(MRS_SLICE_RTL))" \
    DONT_USE_CELLS="$(MRS_DONT_USE_CELLS)" \
    NUM_CORES=8 \
    SLICE_BUILD=$(abspath $(MRS_SLICE_BUILD)) \
    $(MRS_SLICE_ORFS_ARGS)

mrs_slice_results = $(MRS_SLICE_BUILD)/orfs/results/asap7/mrs_slice/base
mrs_slice_reports = $(MRS_SLICE_BUILD)/orfs/reports/asap7/mrs_slice/base

# stamp FILES, EXTRA: rewrite $@ only when the content hash changes; the
# temporary file is the shell's own, since two makes may stamp at once
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(2) $(MRS_SLICE_ORFS_ARGS)'; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$@ changed"; fi
endef

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# Only the settings above the floorplan section of the config reach synthesis.
mrs_slice_synth_inputs   = $(MRS_SLICE_RTL) $(MRS_SLICE_SDC)
mrs_slice_synth_settings = $(shell sed -n '/^\# Floorplan/q;p' $(MRS_SLICE_CONFIG) | sha256sum)

$(MRS_SLICE_BUILD)/synth.hash: FORCE
	$(call content_stamp,$(mrs_slice_synth_inputs),$(MRS_SLICE_RTL) $(MRS_DONT_USE_CELLS) $(mrs_slice_synth_settings))

$(MRS_SLICE_BUILD)/synth.v: $(MRS_SLICE_BUILD)/synth.hash
	$(mrs_slice_orfs) clean_synth synth
	cp $(mrs_slice_results)/1_2_yosys.v $@
	cp $(mrs_slice_reports)/synth_stat.txt $(MRS_SLICE_BUILD)/synth_stat.txt

.PHONY: mrs_slice-synth
mrs_slice-synth: $(MRS_SLICE_BUILD)/synth.v

# --------------------------------------------------------------------------
# Floorplan, macros, pins, power grid and scan flops
# --------------------------------------------------------------------------
mrs_slice_floorplan_inputs = $(MRS_SLICE_BUILD)/synth.v $(MRS_SLICE_CONFIG) $(MRS_SLICE_SDC) \
                             $(MRS_SLICE_COMMON) \
                             flow/mrs_slice/floorplan.tcl flow/mrs_slice/macros.tcl \
                             flow/mrs_slice/pins.tcl flow/mrs_slice/pdn.tcl

$(MRS_SLICE_BUILD)/floorplan.hash: $(MRS_SLICE_BUILD)/synth.v FORCE
	$(call content_stamp,$(mrs_slice_floorplan_inputs))

$(MRS_SLICE_BUILD)/floorplan.odb: $(MRS_SLICE_BUILD)/floorplan.hash
	$(mrs_slice_orfs) run RUN_SCRIPT=$(abspath flow/mrs_slice/floorplan.tcl) RUN_LOG_NAME_STEM=floorplan
	cp $(MRS_SLICE_BUILD)/orfs/logs/asap7/mrs_slice/base/floorplan.log $(MRS_SLICE_BUILD)/floorplan.log
	@! grep -n 'STA-0[0-9]*\].*not found' $(MRS_SLICE_BUILD)/floorplan.log

.PHONY: mrs_slice-floorplan
mrs_slice-floorplan: $(MRS_SLICE_BUILD)/floorplan.odb

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
mrs_slice_place_inputs = $(MRS_SLICE_BUILD)/floorplan.odb $(MRS_SLICE_CONFIG) $(MRS_SLICE_SDC) \
                         $(MRS_SLICE_COMMON) flow/mrs_slice/place.tcl

$(MRS_SLICE_BUILD)/place.hash: $(MRS_SLICE_BUILD)/floorplan.odb FORCE
	$(call content_stamp,$(mrs_slice_place_inputs))

$(MRS_SLICE_BUILD)/place.odb: $(MRS_SLICE_BUILD)/place.hash
	$(mrs_slice_orfs) run RUN_SCRIPT=$(abspath flow/mrs_slice/place.tcl) RUN_LOG_NAME_STEM=place
	cp $(MRS_SLICE_BUILD)/orfs/logs/asap7/mrs_slice/base/place.log $(MRS_SLICE_BUILD)/place.log
	@! grep -n 'STA-0[0-9]*\].*not found' $(MRS_SLICE_BUILD)/place.log

.PHONY: mrs_slice-place
mrs_slice-place: $(MRS_SLICE_BUILD)/place.odb

# --------------------------------------------------------------------------
# Floorplan and scan targets
# --------------------------------------------------------------------------
.PHONY: mrs_slice-check
mrs_slice-check: $(MRS_SLICE_BUILD)/place.odb
	python3 scripts/check_floorplan.py --config $(MRS_SLICE_CONFIG) \
	    --floorplan $(MRS_SLICE_BUILD)/floorplan.def --placed $(MRS_SLICE_BUILD)/place.def

.PHONY: mrs_slice-clean
mrs_slice-clean:
	rm -rf $(MRS_SLICE_BUILD)

# --------------------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------------------
mrs_slice_lef_dir = $(FLOW_HOME)/platforms/asap7/lef
mrs_slice_lefs    = $(mrs_slice_lef_dir)/asap7_tech_1x_201209.lef \
                    $(foreach flavour,L R SL,$(mrs_slice_lef_dir)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                    $(mrs_slice_lef_dir)/fakeram_256x64.lef $(mrs_slice_lef_dir)/fakeram7_256x32.lef

$(MRS_SLICE_BUILD)/place.png: $(MRS_SLICE_BUILD)/place.odb flow/common/picture.py
	klayout -b -r flow/common/picture.py -rd def=$(MRS_SLICE_BUILD)/place.def -rd png=$@ \
	    -rd lefs="$(mrs_slice_lefs)"

.PHONY: mrs_slice-picture
mrs_slice-picture: $(MRS_SLICE_BUILD)/place.png

# --------------------------------------------------------------------------
# Slice clock tree, routing, GDS and views; top level
# --------------------------------------------------------------------------
include flow/mrs_slice/back.mk
include flow/mrs/top.mk
