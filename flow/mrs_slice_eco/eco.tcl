# ==========================================================================
# eco.tcl
# Repair of the patched slice on extracted parasitics
# ==========================================================================

source $::env(PROJECT_ROOT)/flow/common/libraries.tcl
source $::env(PROJECT_ROOT)/flow/mrs_slice_eco/reroute.tcl

set build $::env(SLICE_BUILD)
set stem  $::env(ECO_STEP)
read_db $build/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# The same repairs and margins as the frozen slice's own round. They reach
# only endpoints that miss, so frozen cells change only where a path
# through the patch or a hold margin of the frozen slice asks for it.
set before [eco_snapshot]
global_route -start_incremental

# The resizer estimates each net that it changes, and without a source it
# takes wire load models, which give such a net no wire (R032: a 26.8 fF
# scan hop timed as none after a pin swap, setup 84 ps short). It estimates
# from placement here, since the frozen nets' global routes do not reach
# every pin (RSZ-0074), and every other net keeps the wire extracted in the
# session before, whose patches this database still holds.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/${stem}_before.spef
}
repair_design
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# repair_timing -hold can give up on a few endpoints (RSZ-0064). Each cell
# pin that still misses gets a delay cell right in front of it, for up to
# three rounds.
set hold_cells 0
for {set round 0} {$round < 3} {incr round} {
    set misses [find_timing_paths -path_delay min -scenes fast -slack_max 0 \
        -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $misses]} {
        break
    }
    foreach path_end $misses {
        set pin [get_full_name [$path_end pin]]
        if {[string first / $pin] < 0} {
            continue
        }
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
            -buffer_name eco_hold_[incr hold_cells] -net_name eco_hold_net_$hold_cells
    }
}
puts "eco: $hold_cells delay cells in front of hold misses that repair left"
set_case_analysis 0 [get_ports scan_en]

# Estimates on the repaired nets read optimistic against the extraction
# that follows, as in the frozen slice's own round, so setup aims 10 ps
# above the limit. Frozen buffers are kept, since a removed cell counts
# against the kept placement.
repair_timing -setup -setup_margin 10 -repair_tns $::env(TNS_END_PERCENT) -skip_buffer_removal

# Only new and resized cells are legalized
set legalized [eco_legalize $before]

set changed_nets [eco_changed_nets $before]
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $legalized cells new, resized or moved, [llength $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $build/congestion_$stem.rpt

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
set wires [eco_wire_signatures]
set windows [eco_shift_router_windows $::env(ECO_WINDOW_OFFSET)]
detailed_route \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc      $build/${stem}_drc.rpt \
    -verbose 1
set markers [drt::detailed_route_num_drvs]
eco_restore_router_windows $windows
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
# Timing here still reads the parasitics from before the repair; the
# finish stage extracts again.
set report [open $build/$stem.rpt w]
puts $report [format "%-22s %d" cells_changed $legalized]
puts $report [format "%-22s %d" nets_routed   [llength $changed_nets]]
puts $report [format "%-22s %d" nets_rerouted [eco_rerouted_nets $wires]]
puts $report [format "%-22s %d" drc_markers   $markers]
close $report
puts [exec cat $build/$stem.rpt]

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
write_db $build/$stem.odb
