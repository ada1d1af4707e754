# ==========================================================================
# load.tcl
# Design, slow corner views and parasitics of a stage
# ==========================================================================

set_thread_count $::env(TOP_THREADS)

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

foreach lib [concat $::env(TOP_SLOW_LIBS) $::env(SLICE_LIB_SLOW)] {
    read_liberty $lib
}

if {[file extension $::env(TOP_INPUT)] eq ".odb"} {
    read_db $::env(TOP_INPUT)
} else {
    foreach lef [concat $::env(TOP_LEFS) $::env(SLICE_LEF)] {
        read_lef $lef
    }
    read_verilog $::env(TOP_INPUT)
    link_design mrs
}

# --------------------------------------------------------------------------
# Constraints and parasitics
# --------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)

# The flow leaves scan_en free, so that its tree is built and the shift
# paths get repaired with the functional ones. Sign-off holds it per mode.
unset_case_analysis [get_ports scan_en]

source $::env(TOP_RC_TCL)

# M8 and M9 carry only the grid. The platform gives them no resistance, so
# the values of the extraction rules are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(TOP_REPAIR_DONT_USE)

set block [ord::get_db_block]
