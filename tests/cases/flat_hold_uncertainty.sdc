# ==========================================================================
# flat_hold_uncertainty.sdc
# Functional constraints with 300 ps of hold uncertainty
# ==========================================================================
# A bad input for flat timing: every hold check on clk misses, and setup
# is unchanged, so the slow corner's run must fail on hold alone.

source [file join [file dirname [info script]] .. .. constraints mrs.func.sdc]

set_clock_uncertainty -hold 300.0 [get_clocks clk]
