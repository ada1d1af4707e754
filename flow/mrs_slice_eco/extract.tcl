# ==========================================================================
# extract.tcl
# Extracted parasitics of a routed step, before its repair
# ==========================================================================
# Extraction reorders the wires and drops the router's patches, so it runs
# in a session of its own that writes no database. The repair session reads
# the SPEF.

source $::env(PROJECT_ROOT)/flow/common/libraries.tcl
source $::env(PROJECT_ROOT)/flow/mrs_slice/figures.tcl

set build $::env(SLICE_BUILD)
set stem  $::env(ECO_STEP)
read_db $build/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/${stem}_before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/${stem}_before.spef
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stem}_before_electrical.rpt
slice_figures $build/${stem}_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $build/${stem}_before_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $build/${stem}_before_hold_paths.rpt
