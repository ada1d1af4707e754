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

# Long wires over the slew target
# The repair judges a long net's buffering on the platform's wire estimate,
# and left two spine nets of the channel at 327.2 and 320.7 ps on the
# extracted wires (R020). Every load of a net longer than 60 um that is
# still over the repair's target gets a buffer half way from the driver.
set slew_target [expr {320.0 * (100 - $::env(TOP_SLEW_MARGIN_PCT)) / 100.0}]
set long_span   [ord::microns_to_dbu 60]
set slow_loads  {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $long_span} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] slew_max] > $slew_target} {
            lappend slow_loads [list $net $iterm]
        }
    }
}

foreach entry $slow_loads {
    lassign $entry net iterm
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set from [[$driver getInst] getBBox]
    set to   [[$iterm getInst] getBBox]
    set x [ord::dbu_to_microns [expr {([$from xMin] + [$to xMin]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$from yMin] + [$to yMin]) / 2}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
        -load_pins [get_pins [$iterm getName]] -location [list $x $y] -buffer_name slew_buffer
}
puts "eco: [llength $slow_loads] long-wire loads over $slew_target ps buffered"

# Flat hold at copy_ready comes out 45 ps below the top's own check
# (R020: +43.6 ps at the top, -1.4 ps flat, into slice 3). The budget's
# reference register lies 30 ps earlier at FF over every flat register
# than over the top's own, as at the descriptor inputs, and the slice's
# view gives 14 ps more hold margin than its netlist. This repair therefore
# times those inputs 40 ps tighter for hold.
set_input_delay {*}[at_mean_arrival clk] -min -40.0 [get_ports {copy_ready[*]}]

# desc_valid missed flat hold at FF by 4.3 ps where the top's own check
# gave +24.0 ps (R034, into u_ingress), so this repair times it 8 ps
# tighter than the earlier ones.
set_input_delay {*}[at_mean_arrival clk] -min -18.0 [get_ports desc_valid]

unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS)

# Hold at the slice pins
# The hold repair leaves a slice's input pin under its margin (RSZ-0064 at
# u_slice_3/copy_ready[3]), so each copy_ready pin still short of it gets
# a buffer just ahead of it, up to three, while its setup keeps 20 ps.
# The buffers are kept out of the setup repair that follows.
set delay_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mrs_slice"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match copy_ready* [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [get_pins [$iterm getName]]
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {[[$inst getBBox] yMax] + [ord::microns_to_dbu 0.54]}]]
        for {set stage 0} {$stage < 3} {incr stage} {
            if {[get_property $pin slack_min] >= $::env(TOP_HOLD_MARGIN_PS) || [get_property $pin slack_max] < 20.0} {
                break
            }
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list $x $y] \
                -buffer_name hold_delay
            incr delay_cells
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match hold_delay* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "eco: $delay_cells delay buffers at slice pins"

unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $::env(TOP_REPAIR_DONT_USE)
set_case_analysis 0 [get_ports scan_en]

# The new delay stages and repaired nets are timed on estimates here, and
# the worst slack fell from -1.9 ps to -9.7 ps once the result was routed
# and extracted (R014), so the repair aims 10 ps above the limit.
repair_timing -setup -setup_margin 10 -repair_tns 100
global_connect
detailed_placement
check_placement -verbose

# Every signal net loses its wires and is routed again from the guides.
# With the wires of unchanged nets kept, the router's first pass ended
# with 910,159 violations and stopped on its connectivity check (DRT-0206)
# after this stage had taken a delay stage out of two groups (R035), and
# that pass routes every net in either case.
set changed 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne $now} {
        incr changed
    }
}
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set touched [$net getName] $net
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
