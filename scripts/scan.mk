# ==========================================================================
# scan.mk
# Scan shift simulations of the slice and the flat top
# ==========================================================================

SCAN_NETLIST ?= build/mrs_slice/place.v

.PHONY: scan-shift
scan-shift:
	bash scripts/scan_shift.sh $(SCAN_NETLIST)

# --------------------------------------------------------------------------
# Flat top with the eight slices
# --------------------------------------------------------------------------

SCAN_TOP_NETLIST   ?= build/mrs/final.v
SCAN_SLICE_NETLIST ?= build/mrs_slice/final.v

.PHONY: scan-shift-top
scan-shift-top:
	bash scripts/scan_shift.sh --top $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

.PHONY: scan-shift-top-eco
scan-shift-top-eco:
	bash scripts/scan_shift.sh --top $(SCAN_TOP_NETLIST) build/mrs_slice_eco/final.v
