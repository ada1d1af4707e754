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
# The slice and the top, each also after the late change, from their final
# databases: GDS, abstract and timing views, netlists, parasitics and the
# mode constraints, with a manifest naming RUN_ID and the commit. The set
# is made in a make of its own (flow/handoff.mk), in which the databases
# are plain files, so that handoff-files copies them as they stand and
# views first brings every level up to date.

.PHONY: handoff-files

views: mrs_slice-views mrs-final mrs_slice_eco-views mrs_eco-gds
	+$(MAKE) --no-print-directory -f flow/handoff.mk handoff-files

handoff-files:
	+$(MAKE) --no-print-directory -f flow/handoff.mk handoff-files

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# Every level from a clean checkout to GDS, the late change's slice
# included, then the sign-off command on each level and the project's own
# checks. The top after the late change is the same top database with the
# changed slice's views and GDS. The steps are jobs of flow/signoff.mk,
# SIGNOFF_JOBS of them at once, each with its log in build/signoff_jobs/;
# every job whose inputs were made runs, and the target fails at the end
# if any of them failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv
# from this run (the four sign-off runs then follow one another), and
# SIGNOFF_FLAGS=--release applies the release bars.

SIGNOFF_JOBS ?= 4

signoff:
	+$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) -f flow/signoff.mk signoff-jobs \
	    SIGNOFF="$(SIGNOFF)" SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

clean:
	rm -rf build/*
