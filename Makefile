# ==========================================================================
# Makefile
# Build, check and sign-off targets of the stage
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

export TMPDIR ?= /tmp

NUM_CORES   ?= 8
SIGNOFF     ?= signoff
SIGNOFF_FLAGS ?=

.PHONY: all ci lint model signoff views clean

all: views

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

ci:
	bash .ci/checks.sh

# --------------------------------------------------------------------------
# Flow stages of both levels
# --------------------------------------------------------------------------

include flow/flow.mk

# --------------------------------------------------------------------------
# Protocol models, outside CI
# --------------------------------------------------------------------------

include model/model.mk

# --------------------------------------------------------------------------
# Own checks outside the sign-off command
# --------------------------------------------------------------------------

include scripts/checks.mk
include scripts/scan.mk
include eco/eco.mk

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# The slice, the slice after the late change and the top from their final
# databases: GDS, abstract and timing views, netlists, parasitics and the
# mode constraints, with a manifest naming RUN_ID and the commit. The set
# is made in a make of its own (flow/handoff.mk), in which the databases
# are plain files, so that handoff-files copies them as they stand and
# views first brings every level up to date.

.PHONY: handoff-files

views: mrs_slice-views mrs-final mrs_slice_eco-views
	+$(MAKE) --no-print-directory -f flow/handoff.mk handoff-files

handoff-files:
	+$(MAKE) --no-print-directory -f flow/handoff.mk handoff-files

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# Every level from a clean checkout to GDS, the late change's slice
# included, then the sign-off command on each level and the project's own
# checks. The top after the late change is the same top database with the
# changed slice's views and GDS. Every step runs (the views and each check
# with make -k, so that flat timing reports all four runs), and the target
# fails at the end if any of them failed. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from this run.

SIGNOFF_LEVELS = mrs_slice mrs mrs_slice_eco mrs_eco

OWN_CHECKS = mrs_slice-check mrs-check-floorplan reset-xcheck slvt-share \
             flat-timing scan-shift-top \
             slvt-share-eco flat-timing-eco scan-shift-top-eco

signoff:
	status=0; \
	$(MAKE) --no-print-directory -k views || { echo "make signoff: views failed"; status=1; }; \
	for level in $(SIGNOFF_LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -k $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/mrs_slice/final.v || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/mrs_slice_eco/final.v || status=1; \
	exit $$status

clean:
	rm -rf build/*
