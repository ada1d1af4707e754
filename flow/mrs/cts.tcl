# ==========================================================================
# cts.tcl
# Clock trunk, local trees, setup and hold repair of the top
# ==========================================================================

set ::clock_tree_built 0
source [file join [file dirname [info script]] corners.tcl]

set_routing_layers \
    -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock  $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] figures.tcl]
source $::env(MRS_ROOT)/flow/common/clock.tcl

# --------------------------------------------------------------------------
# Slice insertion delay
# --------------------------------------------------------------------------

set slice_insertion(slow) [slice_insertion $::env(SLICE_CLOCK_SLOW)]
set slice_insertion(fast) [slice_insertion $::env(SLICE_CLOCK_FAST)]
puts [format "cts: slice insertion delay %.1f ps slow, %.1f ps fast" \
    $slice_insertion(slow) $slice_insertion(fast)]

# --------------------------------------------------------------------------
# Sinks of clk
# --------------------------------------------------------------------------

# Slice pins go to the trunk's taps. Each station forms a group of its own.
# The top's other flops and clock gates, west of the slice row, form the
# west group.
set clock_net [$block findNet clk]
set row_left  [[[$block findInst u_slice_0] getBBox] xMin]
set slice_top [[[$block findInst u_slice_0] getBBox] yMin]

set groups {west west_station mid west_half east_half}
foreach group $groups {
    set group_sinks($group) {}
}
set slice_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    lassign [$iterm getAvgXY] found x y
    if {[[$inst getMaster] isBlock]} {
        lappend slice_pins [list [expr {double($x) / [$block getDbUnitsPerMicron]}] $iterm]
    } elseif {[regexp {^u_(mid|west_half|east_half)_station/} $name -> group]} {
        lappend group_sinks($group) $iterm
    } elseif {[string match u_west_station/* $name]} {
        lappend group_sinks(west_station) $iterm
    } elseif {$x < $row_left} {
        lappend group_sinks(west) $iterm
    } else {
        error "cts: clock sink $name lies east of the west region outside a station"
    }
}
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
puts "cts: [llength $slice_pins] slice pins, [join [lmap group $groups {format {%d %s sinks} [llength $group_sinks($group)] $group}] {, }]"

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

set trunk_cell   $::env(TOP_TRUNK_CELL)
set segment      $::env(TOP_TRUNK_SEGMENT)
set channel_y    [expr {[ord::dbu_to_microns $slice_top] / 2}]
set tap_y        [expr {[ord::dbu_to_microns $slice_top] - 1.2}]

proc clock_buffer {name master x y input} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2}]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $net
}

# Buffers at equal steps from FROM to TO along the south channel, the last
# at TO, none when both are the same point
proc trunk_line {name input from to y} {
    global trunk_cell segment
    set steps [expr {int(ceil(abs($to - $from) / $segment - 1e-6))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$from + ($to - $from) * $step / $steps}]
        set net [clock_buffer ${name}_$step $trunk_cell $x $y $net]
    }
    return $net
}

# A binary tree along the channel. Each branch point lies midway between
# its first and last tap, so that every path from the root to a slice pin
# has the same length and the same buffers.
proc trunk_branch {name input from taps} {
    global trunk_cell channel_y tap_y branch_net
    if {[llength $taps] == 1} {
        lassign [lindex $taps 0] x iterm
        set net [trunk_line $name $input $from $x $channel_y]
        set net [clock_buffer ${name}_tap $trunk_cell $x $tap_y $net]
        $iterm connect $net
        return
    }
    set center [expr {([lindex $taps 0 0] + [lindex $taps end 0]) / 2}]
    set net  [trunk_line $name $input $from $center $channel_y]
    set branch_net($name) $net
    set half [expr {[llength $taps] / 2}]
    trunk_branch ${name}0 $net $center [lrange $taps 0 [expr {$half - 1}]]
    trunk_branch ${name}1 $net $center [lrange $taps $half end]
}

set pin_box  [[$block findBTerm clk] getBBox]
set root_x   [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_net [clock_buffer clk_root BUFx24_ASAP7_75t_L $root_x 1.0 $clock_net]
set slice_pins [lsort -real -index 0 $slice_pins]
trunk_branch clk_trunk_ $root_net $root_x $slice_pins

# The groups have a buffer of their own beside the root, so that the
# trunk's two arms carry the same load. Port budgets and the paths between
# the top and the slices then share the root for the pessimism removal.
set group_root [clock_buffer clk_group_root $trunk_cell $root_x 2.0 $root_net]

# --------------------------------------------------------------------------
# Group heads
# --------------------------------------------------------------------------

# Each group's head buffer sits at the centroid of its sinks and drives the
# net that the local tree is built on. The west head is reached by a line of
# trunk buffers along the channel.
proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count / [$::block getDbUnitsPerMicron]}] [expr {$sum_y / $count / [$::block getDbUnitsPerMicron]}]]
}

# The mid group's feed runs out and back along the channel in three trunk
# segments of a slice pitch, as long as those of a trunk arm, so that its
# wire delay follows the slice pins' at both corners. The delay stages
# then stand for the slice's insertion delay alone. Each half station is
# fed from its arm's branch point, which it shares with its four slices, so
# that a difference between the two arms after routing reaches the station
# and its slices alike. Its feed runs out one slice pitch and half way back,
# as far as the trunk runs from the branch point to the outer slice pin.
# Without that wire the delay stages came 21 ps late at SS and 27 ps early
# at FF.
#
# The west station is fed from the end of the west group's line, back east
# along the channel, so that its paths into the count queues share the
# clock as far as the west group's head. Fed from the west half station's
# branch, it shared only the root with them, and the 5% derates on the rest
# of both paths cost about 48 ps (R014: setup -9.7 ps at SS from
# count_valid_out to the count queues). Fed from the west line's buffer
# nearest to it, its wire was half a trunk arm's, and its delay stages
# could not meet the slice's insertion delay at both corners (-14.3 ps at
# SS, +17.0 ps at FF).
set slice_pitch [expr {[lindex $slice_pins 1 0] - [lindex $slice_pins 0 0]}]

set local_nets {}
foreach group $groups {
    lassign [centroid $group_sinks($group)] x y
    switch $group {
        west {
            set feed [trunk_line clk_west $group_root $root_x $x $channel_y]
            set west_line [list $feed $x]
        }
        west_station {
            lassign $west_line west_net west_x
            set feed [trunk_line clk_west_station $west_net $west_x $x $channel_y]
        }
        mid {
            set feed $group_root
            foreach step {1 2 3} arm_x [list [expr {$root_x - $slice_pitch}] $root_x [expr {$root_x - $slice_pitch}]] {
                set feed [clock_buffer clk_mid_arm_$step $trunk_cell $arm_x $channel_y $feed]
            }
        }
        west_half - east_half {
            set feed $branch_net(clk_trunk_[expr {$group eq "west_half" ? 0 : 1}])
            foreach step {1 2} arm_x [list [expr {$x - $slice_pitch}] [expr {$x - $slice_pitch / 2}]] {
                set feed [clock_buffer clk_${group}_arm_$step $trunk_cell $arm_x $channel_y $feed]
            }
        }
    }
    set head_net [clock_buffer clk_${group}_head $trunk_cell $x $y $feed]

    foreach iterm $group_sinks($group) {
        $iterm connect $head_net
    }
    lappend local_nets [$head_net getName]
}
global_connect

# --------------------------------------------------------------------------
# Trunk wiring rule
# --------------------------------------------------------------------------

# Three times the minimum width, since the deck forbids even multiples on
# short M6 pieces (M6.W.3), which a double width broke at two jogs.
create_ndr -name clock_trunk -width {M6 0.096} -spacing {M6 0.064}
set trunk_count 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^clknet_clk_(root|group_root|trunk_.*|west_[0-9]+|west_station_[0-9]+|(mid|west_half|east_half)_arm_[0-9]+)$} $name]} {
        assign_ndr -ndr clock_trunk -net $name
        incr trunk_count
    }
}
puts "cts: $trunk_count trunk nets on the double rule"

# --------------------------------------------------------------------------
# Local trees
# --------------------------------------------------------------------------

# Only the listed nets get a tree, so the trunk stays as built. The gated
# nets of the handle queue are listed too, else their flops hang on the
# clock gate alone.
foreach iterm $group_sinks(west) {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend local_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend local_nets clk_csr

clock_tree_synthesis \
    -clk_nets  [join $local_nets] \
    -root_buf  BUFx16f_ASAP7_75t_L \
    -buf_list  {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 30

global_connect

# --------------------------------------------------------------------------
# Gated branches against the register tree
# --------------------------------------------------------------------------
# The west group's ungated registers, the count queues among them, came
# 34.7 ps before its gated handle queue entries, and 42 ps before the west
# station, whose count outputs missed setup into the count queues (R014).
# Only the west group holds clock gates. The other heads feed station
# heads, which the procedure would take for a gated branch.
set_propagated_clock [all_clocks]
clock_balance_gated [[[head_of west] findITerm Y] getNet] BUFx16f_ASAP7_75t_L
global_connect

# --------------------------------------------------------------------------
# Offset against the slices
# --------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach group $groups {
    set group_pins($group) [flop_pins [[[head_of $group] findITerm Y] getNet]]
    balance_group $group {estimate_parasitics -placement}
}
global_connect

detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Port budgets against the built tree
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
add_repair_hold_checks
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------------------

# scan_en is released for hold repair, so the shift hops between flops are
# repaired too. Hold buffers stay out of SLVT, whose share is capped.
repair_design
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS)
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $::env(TOP_REPAIR_DONT_USE)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set reports $::env(TOP_REPORTS)
top_figures $reports/cts.txt [group_figures $groups]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $reports/cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $reports/cts_hold_paths.rpt

write_db $::env(TOP_OUTPUT)

