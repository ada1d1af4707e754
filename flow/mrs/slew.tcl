# ==========================================================================
# slew.tcl
# Long-wire slew repair on the routed top
# ==========================================================================
# The router also rips up and reroutes nets that the repair stage left
# alone. Two slice read-data wires came back from it at 296.5 and 333.9 ps,
# from 217.4 and 214.6 ps before (R028). The stage therefore runs in
# rounds of two sessions on the written database: TOP_SLEW_STEP check
# extracts the routed top and lists every load over the target, and
# TOP_SLEW_STEP buffer buffers those loads and routes their nets again.
# An extraction drops the router's patches, so the two never share a
# session.

source [file join [file dirname [info script]] corners.tcl]

set reports $::env(TOP_REPORTS)
set build   [file dirname $::env(TOP_OUTPUT)]
set step    $::env(TOP_SLEW_STEP)
set round   $::env(TOP_SLEW_ROUND)
set loads_file $reports/slew_loads_$round.txt

set routing_layers $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal $routing_layers -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $routing_layers 0.25
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

# Only the final stage's fill follows, which keeps the wires, so the
# target leaves a margin for the difference to sign-off's extraction
# alone. A load of a net shorter than 60 um is left to the final stage's
# driver swap.
if {$step eq "check"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join [file dirname $::env(TOP_RC_TCL)] rcx_patterns.rules]
    write_spef $build/slew_$round.spef
    foreach corner $corners {
        read_spef -corner $corner $build/slew_$round.spef
    }

    set target    [expr {320.0 * (100 - $::env(TOP_ROUTED_SLEW_MARGIN_PCT)) / 100.0}]
    set long_span [ord::microns_to_dbu 60]
    set loads {}
    set short 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box  [$net getTermBBox]
        set long [expr {[$box dx] + [$box dy] >= $long_span}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            if {$slew <= $target} {
                continue
            }
            if {$long} {
                lappend loads [format "load %s %.1f %s" [$iterm getName] $slew [$net getName]]
            } else {
                incr short
            }
        }
    }

    set report [open $loads_file w]
    puts $report [format "round %d target %.1f ps long %d short %d" $round $target [llength $loads] $short]
    foreach line $loads {
        puts $report $line
    }
    close $report
    puts "slew: round $round, [llength $loads] loads of long nets and $short of short nets over $target ps"
    foreach line $loads {
        puts "slew: $line"
    }
    report_check_types -max_slew -max_capacitance -violators > $reports/slew_check_$round.rpt
    exit
}

if {$step ne "buffer"} {
    error "slew: TOP_SLEW_STEP must be check or buffer, not '$step'"
}

# --------------------------------------------------------------------------
# Buffers
# --------------------------------------------------------------------------

# Slack rests on the check's parasitics, and on estimates for new wires.
foreach corner $corners {
    read_spef -corner $corner $build/slew_$round.spef
}

# Each buffer goes half way between the driver's pin and the load's pin.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
set report [open $loads_file r]
set count 0
while {[gets $report line] >= 0} {
    if {![string match "load *" $line]} {
        continue
    }
    # Names keep their escapes, so the line is split, never read as a list.
    set name  [lindex [split $line " "] 1]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        error "slew: no pin $name in the database"
    }
    set net    [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "slew: net [$net getName] has no driver"
    }
    lassign [pin_center $driver] x0 y0
    lassign [pin_center $iterm] x1 y1
    set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
    set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
        -load_pins [get_pins [$iterm getName]] -location [list $x $y] -buffer_name routed_slew_buffer
    incr count
}
close $report
puts "slew: round $round, $count buffers"

detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

# As in the repair stage, a net with a new or moved cell on it loses its
# wires and is routed again, and every other wire stays.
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "slew: round $round, $changed cells new or moved, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file $reports/congestion_slew_$round.rpt

detailed_route \
    -droute_end_iter 30 \
    -output_drc      $reports/slew_drc_$round.rpt \
    -verbose 1

set markers [drt::detailed_route_num_drvs]
check_placement -verbose
write_db $::env(TOP_OUTPUT)

# The timing figures are left to the next check, since the fanout count on
# the edited network crashed this session once (signal 11 in CheckFanouts).
set report [open $reports/slew_$round.txt w]
puts $report [format "%-26s %d" buffers        $count]
puts $report [format "%-26s %d" cells_changed  $changed]
puts $report [format "%-26s %d" nets_rerouted  [dict size $touched]]
puts $report [format "%-26s %d" drc_markers    $markers]
close $report
