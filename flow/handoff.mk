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
# folder of its abstract and timing views. The slice and the top after the
# late change are handed off beside the frozen ones.
HANDOFF_LEVELS ?= mrs_slice mrs mrs_slice_eco mrs_eco

mrs_slice_handoff_design = mrs_slice
mrs_slice_handoff_build  = build/mrs_slice
mrs_slice_handoff_views  = build/mrs_slice/views

mrs_slice_eco_handoff_design = mrs_slice
mrs_slice_eco_handoff_build  = build/mrs_slice_eco
mrs_slice_eco_handoff_views  = build/mrs_slice_eco/views

mrs_handoff_design = mrs
mrs_handoff_build  = build/mrs
mrs_handoff_views  = $(MRS_VIEWS)

mrs_eco_handoff_design = mrs
mrs_eco_handoff_build  = build/mrs_eco
mrs_eco_handoff_views  = $(MRS_ECO_VIEWS)

# --------------------------------------------------------------------------
# Views of the top
# --------------------------------------------------------------------------
# Only the hand-off uses them, so the top's flow does not make them. One
# OpenROAD session a corner, as for the slice.

MRS_VIEWS ?= build/mrs/views

# libraries SLICE_VIEWS: Liberty of one corner's timing view of the top
mrs_view_libraries_slow    = $(TOP_SLOW_LIBS) $(1)/mrs_slice_slow.lib
mrs_view_libraries_typical = $(subst _SS_nldm_,_TT_nldm_,$(TOP_SLOW_LIBS)) $(1)/mrs_slice_typical.lib
mrs_view_libraries_fast    = $(TOP_FAST_LIBS) $(1)/mrs_slice_fast.lib

# session FOLDER, SLICE_VIEWS, CORNER: timing view of one corner, and the
# abstract with the slow one, from the top's final database
define mrs_view_session
	TOP_CORNERS=$(3) TOP_VIEW_LIBS="$(call mrs_view_libraries_$(3),$(2))" TOP_VIEWS=$(abspath $(1)) \
	TOP_INPUT=$(abspath build/mrs)/final.odb TOP_SPEF=$(abspath build/mrs)/final.spef \
	    openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/mrs/views.tcl \
	    > $(1)/views_$(3).log 2>&1
	@! grep -n 'STA-0[0-9]*\].*not found' $(1)/views_$(3).log
endef

# views FOLDER, SLICE_VIEWS: the top's abstract and timing views on the
# slice views given
define mrs_views
$(1)/mrs.lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/mrs_$(corner).lib) &: build/mrs/final.odb \
        build/mrs/final.spef flow/mrs/views.tcl $(SDC_FILE) \
        $(foreach corner,$(HANDOFF_CORNERS),$(2)/mrs_slice_$(corner).lib)
	mkdir -p $(1)
	$$(call mrs_view_session,$(1),$(2),slow)
	$$(call mrs_view_session,$(1),$(2),typical)
	$$(call mrs_view_session,$(1),$(2),fast)
endef

$(eval $(call mrs_views,$(MRS_VIEWS),$(SLICE_VIEWS)))

# --------------------------------------------------------------------------
# Views of the top after the late change
# --------------------------------------------------------------------------
# The same top database, timed with the changed slice's views. Its layout
# is the top's merged with the changed slice's GDS (make mrs_eco-gds), and
# its netlist, parasitics and DEF are the top's own.

MRS_ECO_VIEWS   ?= build/mrs_eco/views
SLICE_ECO_VIEWS ?= build/mrs_slice_eco/views

$(eval $(call mrs_views,$(MRS_ECO_VIEWS),$(SLICE_ECO_VIEWS)))

$(addprefix build/mrs_eco/final.,v spef def): build/mrs_eco/final.%: build/mrs/final.%
	cp $< $@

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
