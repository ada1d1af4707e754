# ==========================================================================
# reroute.tcl
# Changed nets found and routed around frozen wires
# ==========================================================================

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# --------------------------------------------------------------------------
# Snapshots
# --------------------------------------------------------------------------
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc eco_cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Pins of every signal net, and master and place of every cell
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [eco_net_pins $net]
        }
    }
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [eco_cell_state $inst]
    }
    return [list $nets $cells]
}

# Signal nets that are new, whose pins changed, or that reach a new,
# resized or moved cell
proc eco_changed_nets {snapshot} {
    lassign $snapshot nets cells
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [eco_cell_state $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $changed $name]} {
            continue
        }
        if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
            dict set changed $name $net
        }
    }
    return [dict values $changed]
}

# Cells that are new, resized or moved against SNAPSHOT
proc eco_changed_cells {snapshot} {
    set cells [lindex $snapshot 1]
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict get $cells $name] ne [eco_cell_state $inst]} {
            lappend changed $inst
        }
    }
    return $changed
}

# --------------------------------------------------------------------------
# Legalization of changed cells only
# --------------------------------------------------------------------------
# Every cell of SNAPSHOT that is unchanged is locked, so the legalizer moves
# only new and resized cells. Mirroring is left out, because it would flip
# frozen cells.
proc eco_legalize {snapshot} {
    set changed [eco_changed_cells $snapshot]
    set free {}
    foreach inst $changed {
        dict set free $inst 1
    }
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $free $inst]} {
            dict set statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
    return [llength $changed]
}

# --------------------------------------------------------------------------
# Detailed route of the changed nets
# --------------------------------------------------------------------------
# The router rips up and routes every net it is given, so a plain run on a
# routed slice moves wires far from the change. For this run every routed
# signal net is made special, with its wires copied to special wires that
# the router must avoid, and only nets without wires are routed. The router
# reads the guides of special nets too and stops on them (DRT-0218), so the
# held nets' guides are kept in a file for the run. The router also crashes
# on the access points that an earlier run left on the cell pins (signal 11
# in updateDbAccessPoints), so these are cleared. Afterwards the copies go
# and each net gets its own wires and guides back.
proc eco_hold_wires {guides zones} {
    set block [ord::get_db_block]
    write_guides $guides
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }

    # Zones by 2 um buckets
    set bucket_size [expr {2 * [$block getDbUnitsPerMicron]}]
    set buckets {}
    foreach zone $zones {
        lassign $zone x1 y1 x2 y2
        for {set x [expr {$x1 / $bucket_size}]} {$x <= $x2 / $bucket_size} {incr x} {
            for {set y [expr {$y1 / $bucket_size}]} {$y <= $y2 / $bucket_size} {incr y} {
                dict lappend buckets $x,$y $zone
            }
        }
    }

    set held {}
    set released 0
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set shapes {}
        set near 0
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {!$near && [$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box   [$shape cget -shape]
                set point [$shape cget -point]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getVia]
                    }
                    lappend shapes [list $via [$point x] [$point y]]
                    set low [expr {[$box getTechVia] ne "NULL" ? [[[$box getTechVia] getBottomLayer] getName] : "M1"}]
                } else {
                    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    set low [[$box getTechLayer] getName]
                }
                if {$low in {M1 M2 M3} && [eco_in_zone $buckets $bucket_size \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    set near 1
                    break
                }
            }
        }
        if {$near} {
            odb::dbWire_destroy $wire
            incr released
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach entry $shapes {
            odb::dbSBox_create $swire {*}$entry NONE
        }
        $wire detach
        $net clearGuides
        $net setSpecial
        dict set held $net $wire
    }
    puts "route: [dict size $held] nets held in place, $released released near the changed cells"
    return $held
}

proc eco_in_zone {buckets bucket_size x1 y1 x2 y2} {
    for {set x [expr {$x1 / $bucket_size}]} {$x <= $x2 / $bucket_size} {incr x} {
        for {set y [expr {$y1 / $bucket_size}]} {$y <= $y2 / $bucket_size} {incr y} {
            if {![dict exists $buckets $x,$y]} {
                continue
            }
            foreach zone [dict get $buckets $x,$y] {
                lassign $zone zx1 zy1 zx2 zy2
                if {$x1 < $zx2 && $zx1 < $x2 && $y1 < $zy2 && $zy1 < $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc eco_release_wires {held guides} {
    dict for {net wire} $held {
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
    read_guides $guides
}

# Boxes of CELLS, bloated by MARGIN (dbu) along the row
proc eco_zones {cells margin} {
    set zones {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend zones [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
    }
    return $zones
}

# Nets that the router's report names
proc eco_report_nets {drc_report} {
    set names {}
    set report [open $drc_report r]
    while {[gets $report line] >= 0} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            dict set names $name 1
        }
    }
    close $report
    return [dict keys $names]
}

# Cells on signal nets that have no wires yet
proc eco_unrouted_cells {} {
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            dict set cells [$iterm getInst] 1
        }
    }
    return [dict keys $cells]
}

# Routes every signal net without wires; returns the router's markers.
# Frozen wires low over the new or changed CELLS are released first, since
# they block the pins below them. A round that leaves markers releases
# only the nets that they name, and every other wire is held in the next.
# The router can stop before routing on a pin that the held wires leave
# without an access point (DRT-1231), and its Tcl error does not name the
# pin. The next round then releases the low frozen wires over every cell
# of an unrouted net.
proc eco_route_changed {drc_report guides cells} {
    set block [ord::get_db_block]
    set margin [expr {[$block getDbUnitsPerMicron] / 5}]
    set zones [eco_zones $cells $margin]
    set markers -1
    for {set round 1} {$round <= 3} {incr round} {
        set held [eco_hold_wires $guides $zones]
        set failed [catch {
            detailed_route \
                -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                -output_drc      $drc_report \
                -verbose 1
        } message]
        eco_release_wires $held $guides
        if {$failed} {
            if {![string match *DRT-1231* $message] || $round == 3} {
                error $message
            }
            puts "route: round $round stopped on a pin without access ($message)"
            set zones [eco_zones [eco_unrouted_cells] $margin]
            continue
        }
        set markers [drt::detailed_route_num_drvs]
        puts "route: round $round leaves $markers markers"
        if {$markers == 0 || $round == 3} {
            break
        }
        set zones {}
        foreach name [eco_report_nets $drc_report] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    return $markers
}
