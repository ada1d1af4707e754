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
# Router windows
# --------------------------------------------------------------------------
# The router works in windows of whole gcells and cuts every wire at their
# edges. A frozen wire that was cut at such an edge can end on a long pin
# (the 1 um M2 bar of a scan flop's SE or SI pin) whose access points lie in
# the next window. A window of a new run on the same grid then holds the
# wire's end but none of the pin's access points, and the run stops
# (DRT-1231, R027, R029). For each route of the late change the gcell grid
# is shifted by OFFSET (a fraction of a gcell), so that no window edge lies
# on an earlier cut, and it is put back afterwards.
proc eco_shift_router_windows {offset} {
    set grid [[ord::get_db_block] getGCellGrid]
    set saved {}
    foreach axis {X Y} {
        set lines [$grid getGrid$axis]
        set step  [expr {[lindex $lines 1] - [lindex $lines 0]}]
        lappend saved [list [lindex $lines 0] [llength $lines] $step]
    }
    $grid resetGrid
    foreach axis {X Y} pattern $saved {
        lassign $pattern origin count step
        $grid addGridPattern$axis [expr {$origin + round($offset * $step)}] $count $step
    }
    return $saved
}

proc eco_restore_router_windows {saved} {
    set grid [[ord::get_db_block] getGCellGrid]
    $grid resetGrid
    foreach axis {X Y} pattern $saved {
        $grid addGridPattern$axis {*}$pattern
    }
}

# --------------------------------------------------------------------------
# Rerouted nets
# --------------------------------------------------------------------------
# A net counts as rerouted when its wire's encoding changed in size
proc eco_wire_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            dict set signatures [$net getName] "[$wire count] [$wire length]"
        }
    }
    return $signatures
}

proc eco_rerouted_nets {signatures} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || ![dict exists $signatures $name]} {
            continue
        }
        if {[dict get $signatures $name] ne "[$wire count] [$wire length]"} {
            incr count
        }
    }
    return $count
}
