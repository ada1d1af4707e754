# ==========================================================================
# route.tcl
# Detailed route of the nets that the patch changed
# ==========================================================================

source $::env(PROJECT_ROOT)/flow/common/libraries.tcl
source $::env(PROJECT_ROOT)/flow/mrs_slice_eco/reroute.tcl

set build $::env(SLICE_BUILD)
read_db $build/patch.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
# The patch left its changed nets without wires and with fresh guides, and
# named its new cells. Every other net keeps its frozen wires, unless they
# run low over a new cell.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
set new_cells {}
set names [open $build/patch_cells.txt r]
while {[gets $names name] >= 0} {
    lappend new_cells [[ord::get_db_block] findInst $name]
}
close $names
set markers [eco_route_changed $build/route_drc.rpt $build/route.guide $new_cells]
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set report [open $build/route.rpt w]
puts $report [format "%-22s %d" nets_routed  $unrouted]
puts $report [format "%-22s %d" drc_markers  $markers]
close $report
puts [exec cat $build/route.rpt]

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
write_db $build/route.odb
