# ==========================================================================
# size.tcl
# Cell sizing of the repaired slice on extracted wires
# ==========================================================================
# The resizer estimates again every net of a cell that it changes, and on
# this slice its estimates of patch nets read better than extraction: after
# two repair rounds R032 still missed setup by 48.7 ps and left 14 pins over
# the slew limit, while the rounds reported neither. Here a cell changes
# only its master, same footprint family, so each net keeps its extracted
# wire and every figure below is read on the SPEF.

source $::env(PROJECT_ROOT)/flow/common/libraries.tcl
source $::env(PROJECT_ROOT)/flow/mrs_slice_eco/reroute.tcl

set build $::env(SLICE_BUILD)
set stem  $::env(ECO_STEP)
read_db $build/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/${stem}_before.spef
}
set block [ord::get_db_block]
set before [eco_snapshot]
global_route -start_incremental

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
# The libraries' max_transition is 320 ps. The targets leave room for the
# reroute of the resized cells' nets.
set slew_target   304.0
set setup_target  [sta::time_ui_sta 15]
set hold_floor    [sta::time_ui_sta $::env(HOLD_SLACK_MARGIN)]
set max_rounds    60

# --------------------------------------------------------------------------
# Candidate masters
# --------------------------------------------------------------------------
# ASAP7 names carry the drive after the function (AND2x4) and the threshold
# flavour at the end (_L, _R, _SL, slowest to fastest).
set flavours {L R SL}

proc size_drive {name} {
    if {![regexp {x([0-9]+)(p([0-9]+))?_ASAP7_75t_[A-Z]+$} $name -> whole - fraction]} {
        return 0
    }
    if {$fraction eq ""} {
        return $whole
    }
    return [expr {$whole + double("0.$fraction")}]
}

proc size_usable {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return [expr {![regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram)} $name]}]
}

# Stronger drive of the same flavour, smallest first, or the same drive in
# a faster flavour
proc size_candidates {inst} {
    set name [[$inst getMaster] getName]
    if {![size_usable $name] || ![regexp {^(.*x)[0-9p]+_ASAP7_75t_([A-Z]+)$} $name -> function flavour]} {
        return {}
    }
    set drive [size_drive $name]
    set stronger {}
    foreach master [lsort -unique [lmap cell [get_lib_cells -quiet */${function}*_ASAP7_75t_$flavour] {get_name $cell}]] {
        if {[regexp "^${function}\[0-9p\]+_ASAP7_75t_${flavour}\$" $master] && [size_usable $master]
            && [size_drive $master] > $drive} {
            lappend stronger [list [size_drive $master] $master]
        }
    }
    set result {}
    foreach pair [lsort -real -index 0 $stronger] {
        lappend result [lindex $pair 1]
    }
    set index [lsearch $::flavours $flavour]
    foreach faster [lrange $::flavours [expr {$index + 1}] end] {
        set master [regsub {_[A-Z]+$} $name _$faster]
        if {[size_usable $master] && [llength [get_lib_cells -quiet */$master]]} {
            lappend result $master
        }
    }
    return $result
}

proc size_swap {inst master} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# Kept swaps, with each cell's master from before the first
set resized [dict create]
set originals [dict create]
proc size_keep {inst master} {
    set name [$inst getName]
    if {![dict exists $::originals $name]} {
        dict set ::originals $name [[$inst getMaster] getName]
    }
    size_swap $inst $master
    dict set ::resized $name $master
}

proc size_worst {delay scene} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return 1.0
    }
    return [[lindex $ends 0] slack]
}

# --------------------------------------------------------------------------
# Slew
# --------------------------------------------------------------------------
# Each driver whose net has a load over the target takes the next stronger
# drive, for up to three passes.
proc size_slew_drivers {} {
    set drivers {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        foreach iterm [concat [list $driver] [$net getITerms]] {
            if {[get_property [get_pins [$iterm getName]] slew_max] > $::slew_target} {
                lappend drivers [$driver getInst]
                break
            }
        }
    }
    return $drivers
}

for {set pass 0} {$pass < 3} {incr pass} {
    set drivers [size_slew_drivers]
    puts "size: slew pass $pass, [llength $drivers] drivers with a load over $slew_target ps"
    if {![llength $drivers]} {
        break
    }
    foreach inst $drivers {
        set candidates [size_candidates $inst]
        if {![llength $candidates]} {
            puts "size: no stronger master for [$inst getName]"
            continue
        }
        set master [lindex $candidates 0]
        puts "size: slew [$inst getName] [[$inst getMaster] getName] -> $master"
        size_keep $inst $master
    }
}

# --------------------------------------------------------------------------
# Setup
# --------------------------------------------------------------------------
# Each round tries every candidate master of every driver on the worst slow
# path and keeps the one that gives the best worst slack, unless it takes
# hold at the fast corner below its floor or a load over the slew target.
for {set round 0} {$round < $max_rounds} {incr round} {
    # A path end lives only until the next search, so its cells are read first.
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
    set setup [[lindex $ends 0] slack]
    if {$setup >= $setup_target} {
        break
    }
    set path_cells {}
    foreach pin [[[lindex $ends 0] path] pins] {
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            lappend path_cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        }
    }
    set hold [size_worst min fast]
    set floor [expr {min($hold, $hold_floor)}]
    set best_slack $setup
    set best {}
    foreach inst $path_cells {
        set original [[$inst getMaster] getName]
        foreach master [size_candidates $inst] {
            size_swap $inst $master
            set slack [size_worst max slow]
            if {$slack > $best_slack + [sta::time_ui_sta 0.5] && [size_worst min fast] >= $floor} {
                set best_slack $slack
                set best [list $inst $master]
            }
            size_swap $inst $original
        }
    }
    if {![llength $best]} {
        puts "size: round $round, no master improves [sta::format_time $setup 1] ps"
        break
    }
    lassign $best inst master
    puts "size: round $round, [$inst getName] [[$inst getMaster] getName] -> $master,\
        [sta::format_time $setup 1] -> [sta::format_time $best_slack 1] ps"
    size_keep $inst $master
}

set after_drivers [size_slew_drivers]
set setup [size_worst max slow]
set hold  [size_worst min fast]
puts "size: [dict size $resized] cells resized, setup [sta::format_time $setup 1] ps,\
    hold [sta::format_time $hold 1] ps, [llength $after_drivers] drivers over the slew target"

# --------------------------------------------------------------------------
# Legalization and route
# --------------------------------------------------------------------------
# A swap of flavour alone keeps the footprint and pin shapes, so such a cell
# stays locked in place and its nets keep their wires.
lassign $before nets cells
set flavour_swaps 0
dict for {name master} $resized {
    set inst [$block findInst $name]
    set original [dict get $originals $name]
    if {[regsub {_[A-Z]+$} $original {}] eq [regsub {_[A-Z]+$} $master {}]} {
        dict set cells $name [eco_cell_state $inst]
        incr flavour_swaps
    }
}
set before [list $nets $cells]

set legalized [eco_legalize $before]
set changed_nets [eco_changed_nets $before]
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "size: $flavour_swaps flavour swaps, $legalized cells resized or moved, [llength $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $build/congestion_$stem.rpt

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
# Figures before the route; the finish stage extracts again.
set report [open $build/$stem.rpt w]
puts $report [format "%-22s %d"   cells_resized   [dict size $resized]]
puts $report [format "%-22s %d"   flavour_swaps   $flavour_swaps]
puts $report [format "%-22s %d"   cells_legalized $legalized]
puts $report [format "%-22s %d"   nets_routed     [llength $changed_nets]]
puts $report [format "%-22s %d"   nets_rerouted   [eco_rerouted_nets $wires]]
puts $report [format "%-22s %d"   drc_markers     $markers]
puts $report [format "%-22s %.1f" setup_slow_ps   [sta::time_sta_ui $setup]]
puts $report [format "%-22s %.1f" hold_fast_ps    [sta::time_sta_ui $hold]]
puts $report [format "%-22s %d"   slew_drivers    [llength $after_drivers]]
dict for {name master} $resized {
    puts $report [format "resized %s %s %s" $name [dict get $originals $name] $master]
}
close $report
puts [exec cat $build/$stem.rpt]

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
write_db $build/$stem.odb
