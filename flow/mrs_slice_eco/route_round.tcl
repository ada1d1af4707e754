# ==========================================================================
# route_round.tcl
# One more route round of the changed nets, in a session of its own
# ==========================================================================
# Reads ECO_ROUND_STEM.odb of the build folder and the router's markers in
# ECO_ROUND_STEM_drc.rpt, routes the nets around the markers again with
# every other wire held, and writes the database and the marker count back.

source $::env(PROJECT_ROOT)/flow/common/libraries.tcl
source $::env(PROJECT_ROOT)/flow/mrs_slice_eco/reroute.tcl

set build $::env(SLICE_BUILD)
set stem  $::env(ECO_ROUND_STEM)
read_db $build/$stem.odb

set markers [eco_route_round $build/${stem}_drc.rpt $build/$stem.guide]
check_placement -verbose

set report [open $build/$stem.rpt a]
puts $report [format "%-22s %d" drc_markers $markers]
close $report

write_db $build/$stem.odb
