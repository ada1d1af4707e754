# ==========================================================================
# route.tcl
# Detailed route of the patched slice around its frozen wires
# ==========================================================================

source $::env(PROJECT_ROOT)/flow/common/libraries.tcl
source $::env(PROJECT_ROOT)/flow/mrs_slice_eco/reroute.tcl

set build $::env(SLICE_BUILD)
read_db $build/patch.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
# The patch left its changed nets without wires and with fresh guides.
# Every frozen wire stays in place, and the router moves one only where it
# meets a new wire or a new cell.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
set before [eco_wire_signatures]

set windows [eco_shift_router_windows 0.5]
detailed_route \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc      $build/route_drc.rpt \
    -verbose 1
set markers [drt::detailed_route_num_drvs]
eco_restore_router_windows $windows
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set report [open $build/route.rpt w]
puts $report [format "%-22s %d" nets_routed   $unrouted]
puts $report [format "%-22s %d" nets_rerouted [eco_rerouted_nets $before]]
puts $report [format "%-22s %d" drc_markers   $markers]
close $report
puts [exec cat $build/route.rpt]

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
write_db $build/route.odb
