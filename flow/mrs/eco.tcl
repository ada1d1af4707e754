# ==========================================================================
# eco.tcl
# Clock offsets and repair of the routed top on extracted parasitics
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] figures.tcl]

set reports $::env(TOP_REPORTS)
set build   [file dirname $::env(TOP_OUTPUT)]
set slice_insertion(slow) [slice_insertion $::env(SLICE_CLOCK_SLOW)]
set slice_insertion(fast) [slice_insertion $::env(SLICE_CLOCK_FAST)]

set routing_layers $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal $routing_layers -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $routing_layers 0.25

# --------------------------------------------------------------------------
# Extracted parasitics
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join [file dirname $::env(TOP_RC_TCL)] rcx_patterns.rules]
write_spef $build/eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_before.spef
}
set_case_analysis 0 [get_ports scan_en]

set groups {west west_station mid west_half east_half}
foreach group $groups {
    set group_pins($group) [flop_pins [[[head_of $group] findITerm Y] getNet]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_electrical.rpt
top_figures $reports/eco_before.txt [group_figures $groups]

# --------------------------------------------------------------------------
# Clock offsets
# --------------------------------------------------------------------------

# The routed trunk and local trees differ from the global-route estimate,
# so each group's delay chain is set once more on the extracted wires.
global_route -start_incremental
foreach group $groups {
    rebalance_group $group
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# As in the earlier stages, scan_en is free during hold repair only, and
# hold buffers stay out of SLVT.
repair_design -slew_margin $::env(TOP_SLEW_MARGIN_PCT)
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS)
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $::env(TOP_REPAIR_DONT_USE)
set_case_analysis 0 [get_ports scan_en]

# The new delay stages and repaired nets are timed on estimates here, and
# the worst slack fell from -1.9 ps to -9.7 ps once the result was routed
# and extracted (R014), so the repair aims 10 ps above the limit.
repair_timing -setup -setup_margin 10 -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# The router keeps the wires of nets whose pins stayed put. A net with a
# new, resized or moved cell on it loses its wires and is routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
# Nets from slice to slice (the scan hops across the channels) are routed
# anew too. Their kept wires failed the router's connectivity check at the
# slice pins after the incremental route (DRT-0206, R011).
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [$net isSpecial]} {
        continue
    }
    set between_slices 1
    foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set between_slices 0
            break
        }
    }
    if {$between_slices} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file $reports/congestion_eco.rpt

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route \
    -droute_end_iter 30 \
    -output_drc      $reports/eco_drc.rpt \
    -verbose 1

set markers [drt::detailed_route_num_drvs]
check_placement -verbose

# Slack here still rests on the parasitics extracted before the repair.
top_figures $reports/eco.txt [list cells_changed $changed nets_rerouted [dict size $touched] drc_markers $markers]

write_db $::env(TOP_OUTPUT)
