# ==========================================================================
# vt_swap.tcl
# Supply pins and threshold voltage swaps of the final top
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] figures.tcl]

set reports $::env(TOP_REPORTS)
set build   [file dirname $::env(TOP_OUTPUT)]

foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------------------

# The last repair holds its delay buffers at the slice pins with
# dont_touch, which global_connect also skips, so they are released here.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
global_connect

# --------------------------------------------------------------------------
# Slice clock taps
# --------------------------------------------------------------------------
# The trunk is one tree of equal arms, but on the extracted wires its taps
# reached slices 6 and 7 17 ps earlier at SS than the other six (R025:
# 290.4 against 307.4 ps at the slice pins), and their copy_ready inputs
# had 13 ps less setup slack than the other slices' (R025: -2.86 against
# +11.2 ps at least). A trunk buffer that feeds only slice pins, through
# other trunk buffers, all of them more than 4 ps before the target below,
# takes the RVT cell of the same footprint, the one nearest the root
# first, one at a time. Paths out of those slices and hold into them had
# 20 ps and more to spare (R025).
source [file join [file dirname [info script]] balance.tcl]

# Slice clock pins below a trunk buffer, or {} where it feeds anything else
proc trunk_slice_pins {inst} {
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq "mrs_slice"} {
            lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
        } elseif {[string match clk_trunk_* [$load getName]]} {
            set below [trunk_slice_pins $load]
            if {![llength $below]} {
                return {}
            }
            lappend pins {*}$below
        } else {
            return {}
        }
    }
    return $pins
}

# Slice pin arrivals at SS, timing brought up to date first
proc slice_pin_arrivals {} {
    sta::worst_slack -max
    set arrival {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "mrs_slice"} {
            dict set arrival [$inst getName]/clk [clock_arrival [get_pins [$inst getName]/clk] slow]
        }
    }
    return $arrival
}

# The target is the latest slice pin before any swap, or the pin arrival
# that puts the slices' flops the lag behind the top's mean, if that is
# later. A swap that puts a slice pin more than 2 ps past the target is
# taken back, so the taps only close up on it and never chase it: without
# that bound, a first version swapped 16 buffers on the clean run's
# database and moved the latest slice pin from 315.4 to 340.0 ps, with
# slices 6 and 7 still early.
set slice_insertion(slow) [slice_insertion $::env(SLICE_CLOCK_SLOW)]
set arrival [slice_pin_arrivals]
set top_flops {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend top_flops [clock_arrival $pin slow]
    }
}
set latest [tcl::mathfunc::max {*}[dict values $arrival]]
set lagging [expr {[mean $top_flops] - $slice_insertion(slow) + $::env(TOP_SLICE_LAG_PS)}]
set target [expr {max($latest, $lagging)}]
puts [format "vt_swap: top flops at %.1f ps mean, slice pin target %.1f ps (latest %.1f, lag %.1f), slow" \
    [mean $top_flops] $target $latest $lagging]
foreach pin [lsort [dict keys $arrival]] {
    puts [format "vt_swap: %s at %.1f ps before, slow" $pin [dict get $arrival $pin]]
}
set tap_swapped 0
set tried {}
while 1 {
    set chosen ""
    set chosen_pins {}
    foreach inst [$block getInsts] {
        if {![string match clk_trunk_* [$inst getName]] || ![regexp {_L$} [[$inst getMaster] getName]] ||
                [dict exists $tried [$inst getName]]} {
            continue
        }
        set pins [trunk_slice_pins $inst]
        if {![llength $pins]} {
            continue
        }
        set early 1
        foreach pin $pins {
            if {[dict get $arrival $pin] >= $target - 4.0} {
                set early 0
            }
        }
        if {$early && [llength $pins] > [llength $chosen_pins]} {
            set chosen $inst
            set chosen_pins $pins
        }
    }
    if {$chosen eq ""} {
        break
    }
    dict set tried [$chosen getName] 1
    set faster [$chosen getMaster]
    set slower [[ord::get_db] findMaster [regsub {_L$} [$faster getName] _R]]
    if {$slower eq "NULL"} {
        error "vt_swap: no RVT cell for [$chosen getName]"
    }
    $chosen swapMaster $slower
    set arrival [slice_pin_arrivals]
    set latest [tcl::mathfunc::max {*}[lmap pin $chosen_pins {dict get $arrival $pin}]]
    if {$latest > $target + 2.0} {
        $chosen swapMaster $faster
        set arrival [slice_pin_arrivals]
        puts [format "vt_swap: %s kept, RVT would put its slice pins at %.1f ps" [$chosen getName] $latest]
        continue
    }
    incr tap_swapped
    puts [format "vt_swap: %s to RVT, %d slice pins below, the latest now %.1f ps, target %.1f ps" \
        [$chosen getName] [llength $chosen_pins] $latest $target]
}
foreach pin [lsort [dict keys $arrival]] {
    puts [format "vt_swap: %s at %.1f ps, slow" $pin [dict get $arrival $pin]]
}
puts "vt_swap: $tap_swapped trunk buffers swapped to RVT"

# --------------------------------------------------------------------------
# Threshold voltage swap
# --------------------------------------------------------------------------

# A delay buffer of the last repair whose setup slack at its slice pin is
# under 5 ps on the extracted wires takes the LVT cell of the same size
# (R021: -1.3 ps at u_slice_2/copy_ready[2]). A swap between flavours
# keeps the footprint and the wires, so the SPEF stands. This session
# makes no extraction, which would drop the router's patches.
set swapped 0
foreach inst [$block getInsts] {
    if {![string match hold_delay* [$inst getName]]} {
        continue
    }
    if {[get_property [get_pins [$inst getName]/Y] slack_max] < 5.0} {
        set faster [regsub {_R$} [[$inst getMaster] getName] _L]
        $inst swapMaster [[ord::get_db] findMaster $faster]
        incr swapped
    }
}
puts "vt_swap: $swapped delay buffers swapped to LVT"

# Flat timing gives a path into a slice pin less slack than the top's own
# timing on the slice's view: at u_slice_0/spine_data[49] the top had
# +15.9 ps and flat timing -1.64 ps (R021), since the view's setup at the
# pin is 17.6 ps smaller than the netlist's. The RVT cells on the worst
# path into every slice input with less than 20 ps of setup slack at the
# top therefore take the LVT cell of the same footprint.
set path_swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mrs_slice"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set pin [get_pins [$iterm getName]]
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack >= 20.0} {
            continue
        }
        foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
            foreach point [get_property $path points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell eq ""} {
                    continue
                }
                set path_inst [$block findInst [get_full_name $cell]]
                if {$path_inst eq "NULL" || ![regexp {_R$} [[$path_inst getMaster] getName]]} {
                    continue
                }
                set faster [[ord::get_db] findMaster [regsub {_R$} [[$path_inst getMaster] getName] _L]]
                if {$faster ne "NULL"} {
                    $path_inst swapMaster $faster
                    incr path_swapped
                }
            }
        }
    }
}
puts "vt_swap: $path_swapped cells on paths into slice pins swapped to LVT"

# find_timing_paths -through leaves its filtered arrivals behind: the
# worst slack read -1017.3 ps after the loop where report_checks gave
# -0.2 ps (R025), so the arrivals are computed again for the figures.
sta::arrivals_invalid

# Setup misses and slew misses that the repair left on the extracted
# wires, at SS: the RVT cells on each path under 2 ps of setup slack, and
# the RVT driver of each pin over its slew limit, take the LVT cell of the
# same footprint (R028: -0.7 ps from u_west_station/count_data_out[17] to
# u_count_return/sum_high[4], and 333.9 ps of slew at
# g_half[0].u_inner_merge/_27_/A).
proc lvt_swap {inst} {
    set master [$inst getMaster]
    if {![regexp {_R$} [$master getName]]} {
        return 0
    }
    set faster [[ord::get_db] findMaster [regsub {_R$} [$master getName] _L]]
    if {$faster eq "NULL"} {
        return 0
    }
    $inst swapMaster $faster
    return 1
}

set late_swapped 0
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 2.0 \
        -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL"} {
                incr late_swapped [lvt_swap $inst]
            }
        }
    }
}
sta::arrivals_invalid
puts "vt_swap: $late_swapped cells on paths under 2 ps of setup slack swapped to LVT"

sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set slew_report [sta::redirect_string_end]
set slew_swapped 0
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst ne "NULL"} {
            incr slew_swapped [lvt_swap $inst]
        }
    }
}
puts "vt_swap: $slew_swapped drivers of pins over the slew limit swapped to LVT"

# --------------------------------------------------------------------------
# Final database and reports
# --------------------------------------------------------------------------

write_db  $::env(TOP_OUTPUT)
write_def $build/final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/final.v

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
top_figures $reports/final.txt [list vt_swapped [expr {$swapped + $path_swapped + $late_swapped + $slew_swapped}] trunk_swapped $tap_swapped]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $reports/final_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $reports/final_hold_paths.rpt
