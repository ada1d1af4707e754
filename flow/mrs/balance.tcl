# ==========================================================================
# balance.tcl
# Clock offset of the top's registers against the slice pins
# ==========================================================================
# The slice pins are tapped from the trunk, and each group of the top's
# registers (west, mid and the two half stations) hangs on a head buffer. A
# chain of delay stages in front of each head holds the group back until
# its mean arrival lies the slice's insertion delay, less the slices' lag,
# after the mean arrival at the slice pins.
#
# The slices' flops lag the top's by TOP_SLICE_LAG_PS at SS, and by the
# same share of the insertion delay at FF. Level with the top's, they left
# copy_ready 3.4 ps short of setup into slices 4 and 5, and desc_valid 4.3
# ps short of flat hold at FF (R034), since the budgets of both count from
# the top's mean arrival at the top and from the slices' flat.

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

# Mean arrival at the slice's flops, from the slice's clock report of one
# corner
proc slice_insertion {file} {
    if {![file exists $file]} {
        error "balance: no slice clock report $file"
    }
    set report [open $file r]
    set mean ""
    while {[gets $report line] >= 0} {
        if {[lindex $line 0] eq "flops"} {
            set mean [lindex $line 3]
        }
    }
    close $report
    if {![string is double -strict $mean]} {
        error "balance: no flop line in $file"
    }
    return $mean
}

# Midpoint of the early and late rising arrival of a clock at a pin in one
# corner, in ps, which takes the derates out
proc clock_arrival {pin corner {clock clk}} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $corner && [string match "* $clock ^ (clock prop)*" [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "balance: no clock arrival at [get_full_name $pin] in corner $corner"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc slice_lag {corner} {
    global slice_insertion
    return [expr {$::env(TOP_SLICE_LAG_PS) * $slice_insertion($corner) / $slice_insertion(slow)}]
}

# Flop clock pins on a net and below it, through buffers and clock gates.
# The tree's dummy loads have no output net.
proc flop_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend pins [get_pins [$inst getName]/CLK]
            continue
        }
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
            lappend pins {*}[flop_pins $output]
        }
    }
    return $pins
}

# A half station is held to its own four slices, other groups to all eight
proc slice_pins {group} {
    switch $group {
        west_half {set names {u_slice_0 u_slice_1 u_slice_2 u_slice_3}}
        east_half {set names {u_slice_4 u_slice_5 u_slice_6 u_slice_7}}
        default   {set names {u_slice_*}}
    }
    set pins [get_pins -of_objects [get_cells -filter "ref_name == mrs_slice" $names] -filter "name == clk"]
    if {![llength $pins]} {
        error "balance: no slice clock pins for the $group group"
    }
    return $pins
}

# Mean arrival at the slice pins plus the slice's insertion delay less the
# lag, minus the group's mean arrival: the delay the group still lacks
proc group_error {group corner} {
    global slice_insertion group_pins
    sta::worst_slack_cmd max
    set taps [lmap pin [slice_pins $group] {clock_arrival $pin $corner}]
    set flops [lmap pin $group_pins($group) {clock_arrival $pin $corner}]
    return [expr {[mean $taps] + $slice_insertion($corner) - [slice_lag $corner] - [mean $flops]}]
}

proc worst_error {group} {
    return [tcl::mathfunc::max {*}[lmap corner {slow fast} {expr {abs([group_error $group $corner])}}]]
}

# --------------------------------------------------------------------------
# Delay stages
# --------------------------------------------------------------------------

proc head_of {group} {
    return [[ord::get_db_block] findInst clk_${group}_head]
}

proc stage_count {group} {
    set count 0
    while {[[ord::get_db_block] findInst clk_${group}_delay_[expr {$count + 1}]] ne "NULL"} {
        incr count
    }
    return $count
}

# A new stage goes between the last stage (or the feed) and the head, at
# the head's place.
proc add_stage {group cell} {
    set block  [ord::get_db_block]
    set head   [head_of $group]
    set index  [expr {[stage_count $group] + 1}]
    set name   clk_${group}_delay_$index
    set stage  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net    [odb::dbNet_create $block clknet_$name]
    set input  [$head findITerm A]
    set feed   [$input getNet]
    $net setSigType CLOCK
    $input disconnect
    [$stage findITerm A] connect $feed
    [$stage findITerm Y] connect $net
    $input connect $net
    lassign [$head getLocation] x y
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
}

proc remove_stage {group} {
    set block [ord::get_db_block]
    set stage [$block findInst clk_${group}_delay_[stage_count $group]]
    set feed  [[$stage findITerm A] getNet]
    set net   [[$stage findITerm Y] getNet]
    set input [[head_of $group] findITerm A]
    $input disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    $input connect $feed
}

# Stages of either delay cell are added one at a time while the larger of
# the two corners' errors falls, and the last stage is taken away while
# that helps. The two cells differ in the ratio of their slow to their fast
# delay, which lets both corners come close. The parasitics command
# estimates the new nets.
proc balance_group {group parasitics} {
    set worst [worst_error $group]
    while {1} {
        set best ""
        foreach cell $::env(TOP_DELAY_CELLS) {
            add_stage $group $cell
            {*}$parasitics
            set trial [worst_error $group]
            remove_stage $group
            if {$trial < $worst} {
                set worst $trial
                set best $cell
            }
        }
        if {$best eq ""} {
            break
        }
        add_stage $group $best
    }
    {*}$parasitics
    while {[stage_count $group] > 0} {
        set kept [[[ord::get_db_block] findInst clk_${group}_delay_[stage_count $group]] getMaster]
        remove_stage $group
        {*}$parasitics
        set trial [worst_error $group]
        if {$trial >= $worst} {
            add_stage $group [$kept getName]
            {*}$parasitics
            break
        }
        set worst $trial
    }
    puts [format "balance: %s group, %d delay stages, error %.1f ps slow, %.1f ps fast" $group \
        [stage_count $group] [group_error $group slow] [group_error $group fast]]
}

# Delay stages and offset errors of every group, for a stage's figures
proc group_figures {groups} {
    set figures {}
    foreach group $groups {
        lappend figures ${group}_delay_stages [stage_count $group]
        foreach corner {slow fast} {
            lappend figures ${group}_offset_error_${corner}_ps [format %.1f [group_error $group $corner]]
        }
    }
    return $figures
}

# Mean delay of one stage of a group's chain, from the arrivals at the
# first stage and at the head
proc stage_delay {group corner} {
    set count [stage_count $group]
    set first [get_pins clk_${group}_delay_1/A]
    set head  [get_pins clk_${group}_head/A]
    return [expr {([clock_arrival $head $corner] - [clock_arrival $first $corner]) / $count}]
}

# After routing the wire delays change, and stages are added or taken away
# in one step by the number that the measured stage delay predicts. The
# database must be legalized and routed again afterwards.
proc rebalance_group {group} {
    set count [stage_count $group]
    if {$count == 0} {
        error "balance: the $group group has no delay stage to measure"
    }
    foreach corner {slow fast} {
        set error($corner) [group_error $group $corner]
        set delay($corner) [stage_delay $group $corner]
    }
    set best 0
    set best_worst [expr {max(abs($error(slow)), abs($error(fast)))}]
    for {set change [expr {-$count}]} {$change <= 20} {incr change} {
        set worst [expr {max(abs($error(slow) - $change * $delay(slow)), abs($error(fast) - $change * $delay(fast)))}]
        if {$worst < $best_worst} {
            set best $change
            set best_worst $worst
        }
    }
    for {set step 0} {$step < abs($best)} {incr step} {
        if {$best > 0} {
            add_stage $group [lindex $::env(TOP_DELAY_CELLS) 0]
        } else {
            remove_stage $group
        }
    }
    puts [format "balance: %s group, error %.1f ps slow, %.1f ps fast before, %+d stages" \
        $group $error(slow) $error(fast) $best]
    return $best
}
