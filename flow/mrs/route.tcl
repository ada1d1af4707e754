# ==========================================================================
# route.tcl
# Global and detailed routing of the top
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] figures.tcl]

set reports $::env(TOP_REPORTS)
set slice_insertion(slow) [slice_insertion $::env(SLICE_CLOCK_SLOW)]
set slice_insertion(fast) [slice_insertion $::env(SLICE_CLOCK_FAST)]

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# Signals on M2 to M7 and clocks on M5 to M7, with pin access on M1. M8
# and M9 carry only the grid.
set routing_layers $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal $routing_layers -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $routing_layers 0.25

# Timing-driven weighting recomputes slack inside the maze router, which
# kept global routing of this block busy for over 15 minutes, so no nets
# are weighted as critical. Timing is repaired on its result instead.
pin_access
global_route -allow_congestion -congestion_iterations 100 -critical_nets_percentage 0 -verbose \
    -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# Every overflowing gcell is one marker of the congestion report.
proc overflow_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set count 0
    set report [open $file r]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $report
    return $count
}

set groups {west west_station mid west_half east_half}
foreach group $groups {
    set group_pins($group) [flop_pins [[[head_of $group] findITerm Y] getNet]]
    puts [format "balance: %s group, %d delay stages, error %.1f ps slow, %.1f ps fast" $group \
        [stage_count $group] [group_error $group slow] [group_error $group fast]]
}

# --------------------------------------------------------------------------
# Repair on global route parasitics
# --------------------------------------------------------------------------

# As in the clock tree stage, scan_en is free during hold repair only, and
# hold buffers stay out of SLVT. The slew margin is there because the
# repair counted nets as fixed whose routed slew stayed over the limit
# (R012: 134 nets, up to 358 ps from the half stations to their slices).
repair_design -slew_margin $::env(TOP_SLEW_MARGIN_PCT)
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS)
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $::env(TOP_REPAIR_DONT_USE)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# The router gets the state after the repair's reroute, which writes no
# report when nothing overflows. The first pass's count is kept as a figure.
set first_overflow [overflow_markers $reports/congestion.rpt]
set overflow [overflow_markers $reports/congestion_repair.rpt]
top_figures $reports/grt.txt [list first_pass_overflow_gcells $first_overflow overflow_gcells $overflow \
    {*}[group_figures $groups]]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $reports/grt_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $reports/grt_hold_paths.rpt
write_db [file join [file dirname $::env(TOP_OUTPUT)] grt.odb]

if {$overflow > 0} {
    error "route: global route overflows in $overflow gcells, see $reports/congestion*.rpt"
}

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and the library no diode,
# so there is nothing to repair. The check still runs and is reported.
check_antennas -report_file $reports/antennas.rpt

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

# The iteration limit stops a route that does not converge. Its markers are
# then counted and kept in the report.
detailed_route \
    -droute_end_iter 30 \
    -output_drc      $reports/route_drc.rpt \
    -verbose 1

set markers [drt::detailed_route_num_drvs]
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# Slack here still rests on global route parasitics.
top_figures $reports/route.txt [list overflow_gcells $overflow drc_markers $markers]

write_db $::env(TOP_OUTPUT)
