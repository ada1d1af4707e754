# ==========================================================================
# handoff.mk
# Hand-off set of both levels, with its manifest
# ==========================================================================
# Run as a make of its own (make views, make handoff-files), in which the
# final databases are plain files and nothing of the flow is remade.

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow

# The top's libraries, slice views and functional constraints
include $(dir $(lastword $(MAKEFILE_LIST)))mrs/config.mk

.PHONY: handoff-files FORCE
.DELETE_ON_ERROR:

handoff-files:

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

HANDOFF         ?= build/handoff
HANDOFF_CORNERS  = slow typical fast
RUN_ID          ?= unrecorded

# Each level names its design, the folder of its final databases and the
# folder of its abstract and timing views. The slice after the late change
# is handed off beside the frozen one.
HANDOFF_LEVELS ?= mrs_slice mrs mrs_slice_eco

mrs_slice_handoff_design = mrs_slice
mrs_slice_handoff_build  = build/mrs_slice
mrs_slice_handoff_views  = build/mrs_slice/views

mrs_slice_eco_handoff_design = mrs_slice
mrs_slice_eco_handoff_build  = build/mrs_slice_eco
mrs_slice_eco_handoff_views  = build/mrs_slice_eco/views

mrs_handoff_design = mrs
mrs_handoff_build  = build/mrs
mrs_handoff_views  = $(MRS_VIEWS)

# --------------------------------------------------------------------------
# Views of the top
# --------------------------------------------------------------------------
# Only the hand-off uses them, so the top's flow does not make them. One
# OpenROAD session a corner, as for the slice.

MRS_VIEWS ?= build/mrs/views

mrs_view_files = $(MRS_VIEWS)/mrs.lef $(foreach corner,$(HANDOFF_CORNERS),$(MRS_VIEWS)/mrs_$(corner).lib)

mrs_view_libraries_slow    = $(TOP_SLOW_LIBS) $(SLICE_VIEWS)/mrs_slice_slow.lib
mrs_view_libraries_typical = $(subst _SS_nldm_,_TT_nldm_,$(TOP_SLOW_LIBS)) $(SLICE_VIEWS)/mrs_slice_typical.lib
mrs_view_libraries_fast    = $(TOP_FAST_LIBS) $(SLICE_VIEWS)/mrs_slice_fast.lib

# session CORNER: timing view of one corner, and the abstract with the slow one
define mrs_view_session
	TOP_CORNERS=$(1) TOP_VIEW_LIBS="$(mrs_view_libraries_$(1))" TOP_VIEWS=$(abspath $(MRS_VIEWS)) \
	TOP_INPUT=$(abspath $(mrs_handoff_build))/final.odb TOP_SPEF=$(abspath $(mrs_handoff_build))/final.spef \
	    openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/mrs/views.tcl \
	    > $(MRS_VIEWS)/views_$(1).log 2>&1
	@! grep -n 'STA-0[0-9]*\].*not found' $(MRS_VIEWS)/views_$(1).log
endef

$(mrs_view_files) &: $(mrs_handoff_build)/final.odb $(mrs_handoff_build)/final.spef flow/mrs/views.tcl \
                     $(SDC_FILE) $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/mrs_slice_$(corner).lib)
	mkdir -p $(MRS_VIEWS)
	$(call mrs_view_session,slow)
	$(call mrs_view_session,typical)
	$(call mrs_view_session,fast)

# --------------------------------------------------------------------------
# Files of each level
# --------------------------------------------------------------------------

# level LEVEL, DESIGN, BUILD, VIEWS: copies named after the design
define handoff_level
$(1)_handoff_files = $(addprefix $(HANDOFF)/$(1)/$(2),.gds .v .spef .def .lef .func.sdc .shift.sdc \
                                 $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

$(addprefix $(HANDOFF)/$(1)/$(2).,gds v spef def): $(HANDOFF)/$(1)/$(2).%: $(3)/final.%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).lib): $(HANDOFF)/$(1)/%: $(4)/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF)/$(1)/$(2).,func.sdc shift.sdc): $(HANDOFF)/$(1)/%: constraints/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$($(level)_handoff_design),$($(level)_handoff_build),$($(level)_handoff_views))))

handoff_files = $(foreach level,$(HANDOFF_LEVELS),$($(level)_handoff_files))

# --------------------------------------------------------------------------
# Manifest
# --------------------------------------------------------------------------
# Written on every run, because the run id and commit name this run even
# when no file changed.

$(HANDOFF)/MANIFEST.csv: $(handoff_files) scripts/handoff_manifest.py FORCE
	rm -f $@
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --run '$(RUN_ID)' --output $@ $(handoff_files)

handoff-files: $(HANDOFF)/MANIFEST.csv
