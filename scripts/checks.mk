# ==========================================================================
# checks.mk
# Project checks outside the sign-off command
# ==========================================================================

.PHONY: reset-xcheck

# --------------------------------------------------------------------------
# Four-state reset simulation
# --------------------------------------------------------------------------

reset-xcheck:
	bash scripts/reset_xcheck.sh

# --------------------------------------------------------------------------
# Bump feed points for the top's IR analysis
# --------------------------------------------------------------------------
# The points follow the top's M9 straps, so the fragment is made again
# whenever the top's power grid changes, and committed with it.

.PHONY: power-sources
power-sources:
	$(MAKE) mrs-pdn
	python3 scripts/power_sources.py build/mrs/reports/power_sources.txt signoff/mrs.power.toml

# --------------------------------------------------------------------------
# SLVT share of the routed levels
# --------------------------------------------------------------------------

.PHONY: slvt-share
slvt-share:
	python3 scripts/check_slvt.py --slice build/mrs_slice/final.v --top build/mrs/final.v

.PHONY: slvt-share-eco
slvt-share-eco:
	python3 scripts/check_slvt.py --slice build/mrs_slice_eco/final.v --top build/mrs/final.v

# --------------------------------------------------------------------------
# Flat timing of the top and its slices
# --------------------------------------------------------------------------
# One sta session for each mode and corner, each in one thread: setup and
# hold at the slow corner, hold at the fast one. FLAT_SDC replaces the
# mode's constraints.

FLAT_TOP_NETLIST   ?= build/mrs/final.v
FLAT_TOP_SPEF      ?= build/mrs/final.spef
FLAT_SLICE_NETLIST ?= build/mrs_slice/final.v
FLAT_SLICE_SPEF    ?= build/mrs_slice/final.spef
FLAT_TIMING_BUILD  ?= build/flat_timing
FLAT_SDC           ?=
FLAT_TIMING_RUNS    = func-slow func-fast shift-slow shift-fast

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_TIMING_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_TIMING_RUNS))

$(addprefix flat-timing-,$(FLAT_TIMING_RUNS)): flat-timing-%:
	@command -v sta > /dev/null || { echo "flat timing: FAIL, sta not found"; exit 1; }
	@mkdir -p $(FLAT_TIMING_BUILD)
	@log=$(FLAT_TIMING_BUILD)/$(subst -,_,$*).log; status=0; \
	FLAT_TIMING_MODE=$(word 1,$(subst -, ,$*)) FLAT_TIMING_CORNER=$(word 2,$(subst -, ,$*)) \
	FLAT_TIMING_TOP_NETLIST="$(FLAT_TOP_NETLIST)" FLAT_TIMING_TOP_SPEF="$(FLAT_TOP_SPEF)" \
	FLAT_TIMING_SLICE_NETLIST="$(FLAT_SLICE_NETLIST)" FLAT_TIMING_SLICE_SPEF="$(FLAT_SLICE_SPEF)" \
	FLAT_TIMING_BUILD="$(FLAT_TIMING_BUILD)" FLAT_TIMING_SDC="$(FLAT_SDC)" \
	    timeout 1800 sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || status=$$?; \
	grep -E '^(flat timing|FIGURE)' $$log || true; \
	if [ $$status -eq 124 ]; then \
	    echo "flat timing: FAIL, $* past 1800 s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	    grep -E '^Error' $$log | head -n 5 || true; \
	    echo "flat timing: FAIL, $* exit status $$status, see $$log"; exit 1; \
	fi; \
	grep -q '^flat timing: pass' $$log || { echo "flat timing: FAIL, no pass line in $$log"; exit 1; }

# The top with eight slices after the late change
.PHONY: flat-timing-eco
flat-timing-eco:
	+$(MAKE) --no-print-directory -k flat-timing FLAT_SLICE_NETLIST=build/mrs_slice_eco/final.v \
	    FLAT_SLICE_SPEF=build/mrs_slice_eco/final.spef FLAT_TIMING_BUILD=build/flat_timing_eco
