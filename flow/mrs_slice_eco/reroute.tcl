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
# frozen cells. New cells are kept ECO_CELL_PADDING sites apart from their
# neighbours: packed at the mean of their nets they left the decision block
# with more pins than its M2 and M3 tracks could reach.
proc eco_legalize {snapshot} {
    set cells [lindex $snapshot 1]
    set changed [eco_changed_cells $snapshot]
    set free {}
    set new {}
    foreach inst $changed {
        dict set free $inst 1
        if {![dict exists $cells [$inst getName]]} {
            lappend new $inst
        }
    }
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $free $inst]} {
            dict set statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    set padding $::env(ECO_CELL_PADDING)
    foreach inst $new {
        dpl::set_padding_inst $inst $padding $padding
    }
    detailed_placement
    foreach inst $new {
        dpl::set_padding_inst $inst 0 0
    }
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
# in updateDbAccessPoints), so these are cleared. The copies take the
# wires' patches (RECT) too, which the wire path iterator leaves out:
# without them the router did not see the patches and left 534 spacing,
# corner and end-of-line markers against them that a fresh check found
# (R024). Afterwards the copies go and each net gets its own wires and
# guides back.
# With HOLD 0, only the wires near ZONES are released, each net with new
# guides along its wires.
proc eco_hold_wires {guides zones {hold 1}} {
    set block [ord::get_db_block]
    if {$hold} {
        write_guides $guides
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                $iterm clearPrefAccessPoints
            }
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
    set patches {}
    if {$hold} {
        set patches [eco_wire_patches [file rootname $guides].def]
    }
    set tech  [[ord::get_db] getTech]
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
            if {!$hold} {
                eco_wire_guides $net
            }
            odb::dbWire_destroy $wire
            incr released
            continue
        }
        if {!$hold} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach entry $shapes {
            odb::dbSBox_create $swire {*}$entry NONE
        }
        if {[dict exists $patches [$net getName]]} {
            foreach patch [dict get $patches [$net getName]] {
                lassign $patch layer x1 y1 x2 y2
                odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            }
        }
        $wire detach
        $net clearGuides
        $net setSpecial
        dict set held $net $wire
    }
    puts "route: [dict size $held] nets held in place, $released released near the changed cells"
    return $held
}

# Patches (RECT) of every routed net, by net name: the wire path iterator
# hides them, so the held copy of a wire would lack them and the router
# would not see them. They are read from the DEF of the block.
proc eco_wire_patches {def_file} {
    write_def $def_file
    set patches {}
    set count 0
    set in_nets 0
    set net ""
    set file [open $def_file r]
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS } $line]} {
                set in_nets 1
            }
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s+- (\S+)} $line -> name]} {
            set net $name
            continue
        }
        if {[string first RECT $line] < 0} {
            continue
        }
        if {![regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(?:\s+(?:TAPER|TAPERRULE\s+\S+|MASK\s+\d+|STYLE\s+\d+))*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
                $line -> layer x y a b c d]} {
            close $file
            error "route: unread patch of net $net in $def_file: $line"
        }
        dict lappend patches $net [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
        incr count
    }
    close $file
    file delete $def_file
    set block [ord::get_db_block]
    foreach name [dict keys $patches] {
        if {[$block findNet $name] eq "NULL"} {
            error "route: patches of net $name in the DEF, which the block does not have"
        }
    }
    puts "route: $count wire patches of [dict size $patches] nets read"
    return $patches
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
# they block the pins below them. Markers are left to later rounds, each
# in a session of its own (eco_route_round, route_round.tcl).
# The router can stop before routing on a pin that the held wires leave
# without an access point (DRT-1231), and its Tcl error does not name the
# pin. The next attempt then releases the low frozen wires over every cell
# of an unrouted net.
proc eco_route_changed {drc_report guides cells} {
    set block [ord::get_db_block]
    set margin [expr {[$block getDbUnitsPerMicron] / 5}]
    set zones [eco_zones $cells $margin]
    set markers -1
    for {set round 1} {$round <= 3} {incr round} {
        if {$round > 1} {
            eco_hold_wires $guides $zones 0
            set zones {}
        }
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
        break
    }
    return $markers
}

# One more round in a session of its own, on the markers of DRC_REPORT: the
# nets that they name and the low wires within 1 um of them are released,
# each net with new guides along its own wires, and every other wire is
# held. In the session of the first round the router keeps its design from
# that round, and a second round there stopped on the guides of the nets
# it released (DRT-0215, DRT-0218) that a new session routes (R026).
proc eco_route_round {drc_report guides} {
    set block [ord::get_db_block]
    set released 0
    foreach name [eco_report_nets $drc_report] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            eco_wire_guides $net
            odb::dbWire_destroy [$net getWire]
            incr released
        }
    }
    puts "route: $released nets named by the markers released"
    eco_hold_wires $guides [eco_marker_zones $drc_report [$block getDbUnitsPerMicron]] 0
    set held [eco_hold_wires $guides {}]
    set failed [catch {
        detailed_route \
            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
            -output_drc      $drc_report \
            -verbose 1
    } message]
    eco_release_wires $held $guides
    if {$failed} {
        error $message
    }
    set markers [drt::detailed_route_num_drvs]
    puts "route: the round leaves $markers markers"
    return $markers
}

# Boxes of a router report's markers, 1 um larger on every side. A marker
# against a supply or a held wire can only be mended by moving the wires
# beside it, so the next round releases every low wire there.
proc eco_marker_zones {drc_report dbu} {
    set zones {}
    set report [open $drc_report r]
    while {[gets $report line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend zones [list [expr {round(($x1 - 1) * $dbu)}] [expr {round(($y1 - 1) * $dbu)}] \
                                [expr {round(($x2 + 1) * $dbu)}] [expr {round(($y2 + 1) * $dbu)}]]
        }
    }
    close $report
    return $zones
}

# Guides of NET along its wires, 1 um wider on every side, in place of the
# stored ones
proc eco_wire_guides {net} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set bloat [$block getDbUnitsPerMicron]
    set boxes {}
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                set low  [$via getBottomLayer]
                set high [$via getTopLayer]
                lappend boxes [list $low $high [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend boxes [list $high $low [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                set layer [$box getTechLayer]
                lappend boxes [list $layer $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $boxes]} {
        return
    }
    $net clearGuides
    foreach entry $boxes {
        lassign $entry layer via_layer x1 y1 x2 y2
        set rect [odb::Rect]
        $rect init [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]
        odb::dbGuide_create $net $layer $via_layer $rect 0
    }
}
