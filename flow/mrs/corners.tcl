# ==========================================================================
# corners.tcl
# Design and views by corner for the back-end stages
# ==========================================================================

set_thread_count $::env(TOP_THREADS)

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# TOP_CORNERS names the corners of the session, slow and fast for repair
# and one of them for a clock report.
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "slow fast"}]
set corner_libraries(slow) [concat $::env(TOP_SLOW_LIBS) $::env(SLICE_LIB_SLOW)]
set corner_libraries(fast) [concat $::env(TOP_FAST_LIBS) $::env(SLICE_LIB_FAST)]

define_corners {*}$corners
foreach corner $corners {
    foreach lib $corner_libraries($corner) {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(TOP_INPUT)

# --------------------------------------------------------------------------
# Constraints and parasitics
# --------------------------------------------------------------------------

# Port budgets count from the built tree. The clock tree stage sets
# ::clock_tree_built to 0 before this file and reads the constraints again
# once its tree stands.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

# Hold checks for the repair only
# The functional constraints tie the scan inputs low, so the shift mode's
# hold check from scan_in to the first flop of each chain is added here
# (R011: -55.4 ps at scan_in[7] in shift). The descriptor inputs are
# repaired tighter, because the mean clock arrival over every register of
# the flat design lies about 20 ps before the top's own at FF (R011: 343.0
# against 362.7 ps), and the input budget counts from it. desc_valid gets
# 10 ps only. Its shortest branch passed the top's own check by 14.2 ps and
# flat missed by 5.5 ps (R011), and at 25 ps the repair put 118 ps of hold
# buffers at its root, where they broke its setup by 39.9 ps (R012). The
# scan inputs of clk get 10 ps too: repaired to the top's own reference,
# scan_in[5] missed flat shift hold by 1.48 ps (R030).
proc add_repair_hold_checks {} {
    unset_case_analysis [get_ports {scan_in[*]}]
    set_input_delay {*}[at_mean_arrival clk] -min -10.0 \
        [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set_input_delay {*}[at_mean_arrival clk_csr] -min 0.0 [get_ports {scan_in[8]}]
    set_input_delay {*}[at_mean_arrival clk] -min -25.0 [get_ports {desc_data[*]}]
    set_input_delay {*}[at_mean_arrival clk] -min -10.0 [get_ports desc_valid]
}

if {$::clock_tree_built} {
    add_repair_hold_checks
}

source $::env(TOP_RC_TCL)

# M8 and M9 carry only the grid. The platform gives them no resistance, so
# the values of the extraction rules are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The tree's wires run on M4 to M6, so clock nets are estimated on M5 and
# not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set_dont_use $::env(TOP_REPAIR_DONT_USE)

set block [ord::get_db_block]
