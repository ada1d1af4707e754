# ==========================================================================
# signoff.mk
# Every level built, judged and checked, as jobs that run side by side
# ==========================================================================
# Run by `make signoff` as make -k -j SIGNOFF_JOBS -f flow/signoff.mk.
# Each job is one make of the project (or one sign-off run) with its own
# log in build/signoff_jobs/, and its sub-make runs serially, so that the
# flows keep their pinned thread counts. The order follows the data: the
# slice first, then the top and the changed slice side by side, then the
# sign-off runs and the own checks. A job whose input failed is not run,
# and make -k names it. A top's sign-off waits for its slice's, whose
# report its levels check reads and whose power it counts: run beside it,
# the top's found the slice's report folder emptied (R028: levels failed
# and the power left the slices out). With --record in SIGNOFF_FLAGS the
# four sign-off runs follow one another, since each renews
# runs/signoff.csv. A sign-off
# run that ends SIGNOFF OPEN exits 0, so its job line names the verdict.

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

SIGNOFF       ?= signoff
SIGNOFF_FLAGS ?=
JOB_LOGS      ?= build/signoff_jobs

# A serial make of the project with no job server from this one
SUB = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f Makefile

# job NAME, COMMAND: run COMMAND with its output in the job's log
define job
	@mkdir -p $(JOB_LOGS)
	@start=$$(date +%s); echo "job $(1): started $$(date -u +%H:%M:%S)"; status=0; \
	{ $(2); } > $(JOB_LOGS)/$(1).log 2>&1 || status=$$?; \
	minutes=$$(( ($$(date +%s) - start + 59) / 60 )); \
	verdict=$$(grep -h '^SIGNOFF ' $(JOB_LOGS)/$(1).log | tail -n 1 | cut -d: -f1 || true); \
	if [ $$status -eq 0 ]; then echo "job $(1): pass, $$minutes min$${verdict:+, $$verdict}"; \
	else tail -n 5 $(JOB_LOGS)/$(1).log; \
	     echo "job $(1): FAIL, exit status $$status, $$minutes min, see $(JOB_LOGS)/$(1).log"; exit 1; fi
endef

RECORD := $(findstring --record,$(SIGNOFF_FLAGS))

CHECKS = check-slice-floorplan check-reset check-scan-slice \
         check-top-floorplan check-slvt check-scan-top check-flat \
         check-slvt-eco check-flat-eco check-scan-top-eco check-scan-slice-eco

.PHONY: signoff-jobs
signoff-jobs: handoff so-mrs_slice so-mrs so-mrs_slice_eco so-mrs_eco $(CHECKS)

# --------------------------------------------------------------------------
# Builds
# --------------------------------------------------------------------------
.PHONY: slice top eco eco-top handoff
slice:
	$(call job,slice,$(SUB) mrs_slice-views)
top: slice
	$(call job,top,$(SUB) mrs-final)
eco: slice
	$(call job,eco,$(SUB) mrs_slice_eco-views)
eco-top: top eco
	$(call job,eco-top,$(SUB) mrs_eco-gds)
handoff: eco-top
	$(call job,handoff,$(SUB) handoff-files)

# --------------------------------------------------------------------------
# Sign-off runs
# --------------------------------------------------------------------------
.PHONY: so-mrs_slice so-mrs so-mrs_slice_eco so-mrs_eco
so-mrs_slice: slice
	$(call job,so-mrs_slice,$(SIGNOFF) run signoff/mrs_slice.toml $(SIGNOFF_FLAGS))
so-mrs: top so-mrs_slice
	$(call job,so-mrs,$(SIGNOFF) run signoff/mrs.toml $(SIGNOFF_FLAGS))
so-mrs_slice_eco: eco $(if $(RECORD),so-mrs)
	$(call job,so-mrs_slice_eco,$(SIGNOFF) run signoff/mrs_slice_eco.toml $(SIGNOFF_FLAGS))
so-mrs_eco: eco-top so-mrs_slice_eco
	$(call job,so-mrs_eco,$(SIGNOFF) run signoff/mrs_eco.toml $(SIGNOFF_FLAGS))

# --------------------------------------------------------------------------
# Own checks, one job each
# --------------------------------------------------------------------------

.PHONY: $(CHECKS)
check-slice-floorplan: slice
	$(call job,$@,$(SUB) mrs_slice-check)
check-reset:
	$(call job,$@,$(SUB) reset-xcheck)
check-scan-slice: slice
	$(call job,$@,SCAN_SHIFT_BUILD=build/scan_shift $(SUB) scan-shift SCAN_NETLIST=build/mrs_slice/final.v)
check-top-floorplan: top
	$(call job,$@,$(SUB) mrs-check-floorplan)
check-slvt: top
	$(call job,$@,$(SUB) slvt-share)
check-scan-top: top
	$(call job,$@,SCAN_SHIFT_BUILD=build/scan_shift_top $(SUB) scan-shift-top)
check-flat: top
	$(call job,$@,$(SUB) -k flat-timing)
check-slvt-eco: top eco
	$(call job,$@,$(SUB) slvt-share-eco)
check-flat-eco: top eco
	$(call job,$@,$(SUB) -k flat-timing-eco)
check-scan-top-eco: top eco
	$(call job,$@,SCAN_SHIFT_BUILD=build/scan_shift_top_eco $(SUB) scan-shift-top-eco)
check-scan-slice-eco: eco
	$(call job,$@,SCAN_SHIFT_BUILD=build/scan_shift_eco $(SUB) scan-shift SCAN_NETLIST=build/mrs_slice_eco/final.v)
