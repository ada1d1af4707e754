# ==========================================================================
# place.tcl
# Placement, scan stitching and timing of the top's own cells
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]
source $::env(MRS_ROOT)/flow/common/scan.tcl

set_routing_layers \
    -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock  $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

set core      [$block getCoreArea]
set clock_pin [[$block findBTerm clk] getBBox]
set middle    [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set half_mid  [expr {[ord::microns_to_dbu $::env(TOP_MID_WINDOW)] / 2}]

set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mrs_slice"} {
        lappend slice_boxes [$inst getBBox]
    }
}
set slice_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $slice_boxes]
set row_left    [[lindex $slice_boxes 0] xMin]
set row_bottom  [[lindex $slice_boxes 0] yMin]

# The west modules go to the west region, the mid station to the south
# channel under the clock pin, each half station to the channel under the
# middle of its slices and the west station just west of the west half
# station. The regions steer global placement only and
# are removed after it, since the placer keeps every other cell out of them
# and the port, repair and clock buffers belong there too. They are made
# here, after the scan swap, which replaces every flop.
proc region_for_modules {name box modules} {
    global block
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach module $modules {
            if {[string match "$module/*" [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "region $name has no members"
    }
    return $members
}

set west_members [region_for_modules west_region \
    [list [$core xMin] [$core yMin] $row_left [$core yMax]] $::env(TOP_WEST_MODULES)]
set mid_members [region_for_modules mid_station \
    [list [expr {$middle - $half_mid}] [$core yMin] [expr {$middle + $half_mid}] $row_bottom] \
    $::env(TOP_MID_MODULES)]

# Each half station goes to the channel in the middle of its four slices,
# and the west station just west of the west half station
set half_members {}
foreach module $::env(TOP_HALF_MODULES) first {0 4} {
    set center [expr {([[lindex $slice_boxes $first] xMin] + [[lindex $slice_boxes [expr {$first + 3}]] xMax]) / 2}]
    lappend half_members [region_for_modules $module \
        [list [expr {$center - $half_mid}] [$core yMin] [expr {$center + $half_mid}] $row_bottom] \
        [list $module]]
    if {$first == 0} {
        set link_center [expr {$center + [ord::microns_to_dbu $::env(TOP_LINK_OFFSET)]}]
    }
}
set link_members [region_for_modules west_link \
    [list [expr {$link_center - $half_mid}] [$core yMin] [expr {$link_center + $half_mid}] $row_bottom] \
    $::env(TOP_LINK_MODULES)]

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

global_placement -skip_io -density $::env(TOP_PLACE_DENSITY) -timing_driven

foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Chains 0 to 7 run from scan_in through a band of the top's core flops into
# the first slice, which passes them on through the other slices to
# scan_out. Chain 8 holds the register port flops. A synchronizer's first
# stage never ends a segment, since its output may feed nothing but the
# second stage.
set first_stages {*_sync/meta* *reset_sync/stage*0*}

# A core segment runs east over every other flop in x and back west over
# the rest, so that it ends in the west region next to slice 0's scan
# inputs. Run eastward only, a segment that held half station flops ended
# 700 um from slice 0 and missed the slice's scan_in budget in func mode.
proc out_and_back {flops} {
    set outward {}
    set back {}
    foreach entry [lsort -integer -index 0 $flops] {
        if {[llength $outward] <= [llength $back]} {
            lappend outward $entry
        } else {
            lappend back $entry
        }
    }
    return [concat [scan_serpentine $outward] [lreverse [scan_serpentine $back]]]
}

proc stitch_segment {flops feed end_iterm end_bterm {route serpentine}} {
    global block first_stages
    if {$route eq "out_and_back"} {
        set order [out_and_back $flops]
    } else {
        set order [scan_serpentine $flops]
    }
    set tail [lindex $order end]
    foreach pattern $first_stages {
        if {[string match $pattern [$tail getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 $tail]
            break
        }
    }
    set net $feed
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }
    if {$end_iterm ne ""} {
        $end_iterm connect $net
    } else {
        $end_bterm connect $net
    }
    return [llength $order]
}

set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[[[$inst findITerm CLK] getNet] getName] eq "clk_csr"} {
        lappend port_flops [list $x $y $inst]
    } else {
        lappend core_flops [list $x $y $inst]
    }
}

set first_slice [$block findInst u_slice_0]
set core_flops  [lsort -integer -index 1 $core_flops]
set total       [llength $core_flops]
set chain_report {}
for {set chain 0} {$chain < 8} {incr chain} {
    set slice_input [$first_slice findITerm "scan_in\[$chain\]"]
    set feed [$slice_input getNet]
    $slice_input disconnect
    set band [lrange $core_flops [expr {$chain * $total / 8}] [expr {($chain + 1) * $total / 8 - 1}]]
    lappend chain_report "chain $chain top_flops [stitch_segment $band $feed $slice_input {} out_and_back]"
}

set scan_in_port  [$block findBTerm "scan_in\[8\]"]
set scan_out_port [$block findBTerm "scan_out\[8\]"]
set feed [$scan_in_port getNet]
if {$feed eq "NULL"} {
    set feed [odb::dbNet_create $block "scan_in\[8\]"]
    $scan_in_port connect $feed
}
set tie_net [$scan_out_port getNet]
$scan_out_port disconnect
if {$tie_net ne "NULL"} {
    scan_remove_dead_ties $tie_net
}
lappend chain_report "chain 8 top_flops [stitch_segment $port_flops $feed {} $scan_out_port]"

# Scan return repeaters
# Chains 0 to 7 leave the last slice on its east edge and return to
# scan_out on the west edge. The repair puts long-wire repeaters on the
# straight line between a net's pins, which for these nets crossed the
# slices, and legalizing left them in the channels between slices and in
# the north strip (R011). With a repeater only at each end of the south
# channel, the repair split a 147 um piece with a BUFx2 (R014). The returns
# therefore get a repeater at every slice pitch, under each channel between
# slices, on one row of the south channel a chain.
set last_slice  [$block findInst u_slice_7]
set return_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set return_x    [list [expr {[[$last_slice getBBox] xMax] + [ord::microns_to_dbu 0.5]}]]
for {set slice 7} {$slice > 0} {incr slice -1} {
    set east [[$block findInst u_slice_$slice] getBBox]
    set west [[$block findInst u_slice_[expr {$slice - 1}]] getBBox]
    lappend return_x [expr {([$west xMax] + [$east xMin]) / 2}]
}
lappend return_x [expr {$row_left - [ord::microns_to_dbu 3.0]}]

for {set chain 0} {$chain < 8} {incr chain} {
    set slice_output [$last_slice findITerm "scan_out\[$chain\]"]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$slice_output getNet]
    if {$net eq "NULL" || [$port getNet] ne $net || [llength [$net getITerms]] != 1} {
        error "scan_out\[$chain\] is not driven by u_slice_7 alone"
    }
    set y [expr {[$core yMin] + [ord::microns_to_dbu [expr {1.08 + 0.54 * $chain}]]}]

    # The port keeps its net, whose name the netlist gives the port. With
    # that net left on the slice pin instead, the written netlist joined
    # the slice pin to the port driver (R014).
    set port_net $net
    $slice_output disconnect
    set net [odb::dbNet_create $block "scan_return_${chain}_0"]
    $slice_output connect $net
    set last [expr {[llength $return_x] - 1}]
    for {set stage 0} {$stage <= $last} {incr stage} {
        set repeater [odb::dbInst_create $block $return_cell "scan_return_buffer_${chain}_$stage"]
        $repeater setLocation [lindex $return_x $stage] $y
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        if {$stage < $last} {
            set net [odb::dbNet_create $block "scan_return_${chain}_[expr {$stage + 1}]"]
        } else {
            set net $port_net
        }
        [$repeater findITerm Y] connect $net
    }
}
global_connect

# --------------------------------------------------------------------------
# Slice input drivers
# --------------------------------------------------------------------------
# A net into several slices, or from a driver farther than a slice pitch
# from its slice pin, gets a buffer of its own at each slice pin, in the
# channel just outside the pin. Every pin then sees the driver of the
# slice's budget on a short wire. From one driver for four slices the far
# pin saw 750 ps of slew (R017), where the slice's timing view no longer
# holds, and the repair did not act on it, since the view gives the pin no
# slew limit. The nets from the buffers are kept out of the repairs.
set slice_master [[ord::get_db] findMaster mrs_slice]
set pin_cell     [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set pin_height   [$pin_cell getHeight]
set pin_gap      [ord::microns_to_dbu 0.54]
set pin_reach    [expr {[[lindex $slice_boxes 1] xMin] - [[lindex $slice_boxes 0] xMin]}]

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pin_buffers 0
foreach net [$block getNets] {
    set slice_pins {}
    set source {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [box_center [[$iterm getInst] getBBox]]
        }
        if {[[$iterm getInst] getMaster] ne $slice_master} {
            continue
        }
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        lappend slice_pins $iterm
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [box_center [$bterm getBBox]]
        }
    }
    if {[llength $slice_pins] == 0 || $source eq ""} {
        continue
    }
    foreach iterm $slice_pins {
        lassign [box_center [$iterm getBBox]] pin_x pin_y
        set reach [expr {abs($pin_x - [lindex $source 0]) + abs($pin_y - [lindex $source 1])}]
        if {[llength $slice_pins] == 1 && $reach <= $pin_reach} {
            continue
        }
        set name [string map {[ _ ] {}} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        set driver [odb::dbInst_create $block $pin_cell "slice_pin_buffer_$name"]
        set slice_box [[$iterm getInst] getBBox]
        set edges [lsort -integer -index 1 [list \
            [list south [expr {$pin_y - [$slice_box yMin]}]] \
            [list north [expr {[$slice_box yMax] - $pin_y}]] \
            [list west  [expr {$pin_x - [$slice_box xMin]}]] \
            [list east  [expr {[$slice_box xMax] - $pin_x}]]]]
        switch [lindex $edges 0 0] {
            south { $driver setLocation $pin_x [expr {[$slice_box yMin] - $pin_gap - $pin_height}] }
            north { $driver setLocation $pin_x [expr {[$slice_box yMax] + $pin_gap}] }
            west  { $driver setLocation [expr {[$slice_box xMin] - $pin_gap - [$pin_cell getWidth]}] $pin_y }
            east  { $driver setLocation [expr {[$slice_box xMax] + $pin_gap}] $pin_y }
        }
        $driver setPlacementStatus PLACED
        $iterm disconnect
        set stub [odb::dbNet_create $block "slice_pin_$name"]
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $stub
        $iterm connect $stub
        $stub setDoNotTouch 1
        incr pin_buffers
    }
}
if {$pin_buffers == 0} {
    error "no slice input is shared between slices"
}
global_connect

# --------------------------------------------------------------------------
# Port buffers and electrical repair
# --------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

estimate_parasitics -placement
repair_design

# --------------------------------------------------------------------------
# Detailed placement and timing repair
# --------------------------------------------------------------------------
# No stage of the top runs optimize_mirroring. From one database it
# mirrored two half station flops differently from run to run (five
# outcomes in eight runs, at one thread and at four), and everything after
# placement then differed. It gained 1.0% of wire length.

detailed_placement -max_displacement {200 100}

# Legalizing moves repeaters that repair_design left over the slices by up
# to half a slice height, so their nets are repaired once more.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement {200 100}
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement

proc area_um2 {box} {
    set width  [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
    set height [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
    return [expr {$width * $height}]
}

set own_cells  0
set slvt_cells 0
set cell_area  0.0
set west_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        continue
    }
    incr own_cells
    set area [area_um2 [$inst getBBox]]
    set cell_area [expr {$cell_area + $area}]
    if {[[$inst getBBox] xMax] <= $row_left} {
        set west_cells [expr {$west_cells + $area}]
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}

set row_area  0.0
set west_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [area_um2 $box]}]
    if {[$box xMax] <= $row_left} {
        set west_rows [expr {$west_rows + [area_um2 $box]}]
    }
}

set report [open $::env(TOP_REPORTS)/place.txt w]
puts $report "own_cells        $own_cells"
puts $report "west_members     $west_members"
puts $report "mid_members      $mid_members"
puts $report "half_members     $half_members"
puts $report "link_members     $link_members"
puts $report "pin_buffers      $pin_buffers"
puts $report [format "slvt_pct         %.1f" [expr {100.0 * $slvt_cells / $own_cells}]]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "row_area_um2     %.1f" $row_area]
puts $report [format "utilization_pct  %.1f" [expr {100.0 * $cell_area / $row_area}]]
puts $report [format "west_util_pct    %.1f" [expr {100.0 * $west_cells / $west_rows}]]
puts $report [format "wns_ps           %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns_ps           %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach line $chain_report {
    puts $report $line
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(TOP_REPORTS)/place_setup.rpt
report_tns > $::env(TOP_REPORTS)/place_tns.rpt
report_wns >> $::env(TOP_REPORTS)/place_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TOP_REPORTS)/place_drv.rpt
report_design_area

write_db $::env(TOP_OUTPUT)
write_def [file rootname $::env(TOP_OUTPUT)].def
write_verilog [file rootname $::env(TOP_OUTPUT)].v
