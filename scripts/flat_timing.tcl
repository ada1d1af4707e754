# ==========================================================================
# flat_timing.tcl
# Flat timing of the top with its eight slices
# ==========================================================================
# Run in sta by make flat-timing, one mode and one corner a session, with
# its inputs in the FLAT_TIMING variables of the environment. The slice SPEF
# may be one file for every slice or eight in instance order.

proc fail {message} {
    puts "flat timing: FAIL, $message"
    exit 1
}

foreach name {MODE CORNER TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF BUILD} {
    if {![info exists ::env(FLAT_TIMING_$name)] || $::env(FLAT_TIMING_$name) eq ""} {
        fail "FLAT_TIMING_$name is not set"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}

set root   [file normalize [file join [file dirname [info script]] ..]]
set mode   $::env(FLAT_TIMING_MODE)
set corner $::env(FLAT_TIMING_CORNER)
set build  $::env(FLAT_TIMING_BUILD)
set slices 8

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
# Setup is a target at SS only, hold at both corners
switch $corner {
    slow    { set kit_corner SS; set checks {setup hold} }
    fast    { set kit_corner FF; set checks {hold} }
    default { fail "corner '$corner' is neither slow nor fast" }
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
                      $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib \
                      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
}
set sram_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib]

set sdc [expr {[info exists ::env(FLAT_TIMING_SDC)] && $::env(FLAT_TIMING_SDC) ne "" ?
                $::env(FLAT_TIMING_SDC) : "$root/constraints/mrs.$mode.sdc"}]
set top_netlist   $::env(FLAT_TIMING_TOP_NETLIST)
set top_spef      $::env(FLAT_TIMING_TOP_SPEF)
set slice_netlist $::env(FLAT_TIMING_SLICE_NETLIST)
set slice_spefs   $::env(FLAT_TIMING_SLICE_SPEF)
if {[llength $slice_spefs] == 1} {
    set slice_spefs [lrepeat $slices $slice_spefs]
} elseif {[llength $slice_spefs] != $slices} {
    fail "FLAT_TIMING_SLICE_SPEF names [llength $slice_spefs] files, not 1 or $slices"
}

foreach file [concat $cell_libs $sram_libs $sdc $top_netlist $top_spef $slice_netlist $slice_spefs] {
    if {![file isfile $file]} {
        fail "$file not found"
    }
}
file mkdir $build
set run ${mode}_$corner
puts "flat timing: $mode mode, $corner corner ($kit_corner), [join $checks { and }]"
puts "flat timing: constraints $sdc"
puts "flat timing: top $top_netlist, $top_spef"
puts "flat timing: slice $slice_netlist, [lsort -unique $slice_spefs]"

# --------------------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------------------
foreach lib [concat $cell_libs $sram_libs] {
    read_liberty $lib
}
read_verilog $top_netlist
read_verilog $slice_netlist
link_design mrs

# Every slice must be the netlist's module. A leaf without a Liberty cell is
# allowed only without pins, as the well taps of a placed netlist are.
for {set i 0} {$i < $slices} {incr i} {
    set slice [get_cells -quiet u_slice_$i]
    if {[llength $slice] != 1 || ![get_property $slice is_hierarchical]} {
        fail "u_slice_$i is not linked to the slice netlist"
    }
}
set unlinked {}
set pinless 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set inst [$leaves next]
    if {[$inst liberty_cell] ne "NULL"} {
        continue
    }
    set pins [$inst pin_iterator]
    if {[$pins has_next]} {
        lappend unlinked "[get_full_name $inst] ([get_name [$inst cell]])"
    } else {
        incr pinless
    }
    $pins finish
}
$leaves finish
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances unlinked, first [lindex $unlinked 0]"
}
puts "flat timing: linked, $pinless pinless cells without timing"

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# Any message of the SPEF reader (a name that is not in the netlist, most
# often) means that a SPEF does not belong to its netlist.
proc read_parasitics {args} {
    sta::redirect_string_begin
    set status [catch {read_spef {*}$args} error]
    set messages [sta::redirect_string_end]
    if {$status} {
        fail "read_spef $args: $error"
    }
    set lines [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
    if {[llength $lines]} {
        puts [join [lrange $lines 0 4] \n]
        fail "[llength $lines] messages reading [lindex $args end]"
    }
}

proc read_all_parasitics {} {
    global top_spef slice_spefs slices
    read_parasitics $top_spef
    for {set i 0} {$i < $slices} {incr i} {
        read_parasitics -path u_slice_$i [lindex $slice_spefs $i]
    }
}
read_all_parasitics

# --------------------------------------------------------------------------
# Constraints and derates
# --------------------------------------------------------------------------
# The SDC sets the 5% derates on cells and nets, early and late.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SDC's port loads come after the first read, so every SPEF is read
# again. The top's alone would drop the slice side of its boundary nets.
read_all_parasitics

# The SRAM views are typical only, so their delays get 10% either way.
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
if {![llength $srams]} {
    fail "no SRAM instance found"
}
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams
puts "flat timing: [llength $srams] SRAMs derated by 10% (typical-only views)"

# --------------------------------------------------------------------------
# Annotation
# --------------------------------------------------------------------------
# A driver counts only if it has a net with another pin on it. Clock tree
# load cells and tie-off buffers have open outputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set first [string first "unannotated drivers.\n" $annotation]
set last  [string first "\nFound " $annotation [expr {$first + 1}]]
if {$first < 0 || $last < 0 || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
    fail "no parasitic annotation summary"
}
set open 0
set bare {}
foreach name [split [string range $annotation [expr {$first + 21}] $last] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        fail "unannotated driver '$name' not found"
    }
    set net [$pin net]
    set others 0
    if {$net ne "NULL"} {
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
            if {[$connected next] ne $pin} {
                incr others
            }
        }
        $connected finish
    }
    if {$others} {
        lappend bare $name
    } else {
        incr open
    }
}
set report [open $build/$run.annotation.rpt w]
puts $report $annotation
close $report
if {[llength $bare] || $partial} {
    fail "[llength $bare] nets unannotated, $partial partially, first [lindex $bare 0], see $build/$run.annotation.rpt"
}
puts "flat timing: every net annotated, $open open outputs left out"

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set misses {}
foreach check_name $checks {
    set check [expr {$check_name eq "setup" ? "max" : "min"}]
    set file $build/${run}_$check_name.rpt
    set report [open $file w]
    puts $report "Flat $check_name timing, $mode mode, $corner corner ($kit_corner)"
    puts $report "top   $top_netlist $top_spef"
    puts $report "slice $slice_netlist [lsort -unique $slice_spefs]"
    puts $report "constraints $sdc"
    puts $report "Note that the SRAM delays come from typical-only views with 10% derates.\n"
    close $report
    report_worst_slack -$check -digits 2 >> $file
    report_tns -$check -digits 2 >> $file
    report_checks -path_delay $check -group_path_count 20 -fields {fanout cap slew} -digits 1 >> $file

    set report [open $file r]
    set text [read $report]
    close $report
    if {![regexp -line {^worst slack \S+ (-?[0-9.]+)$} $text -> wns]} {
        fail "no worst slack in $file"
    }
    if {![regexp -line {^tns \S+ (-?[0-9.]+)$} $text -> tns]} {
        fail "no total negative slack in $file"
    }
    if {[string first "Startpoint: " $text] < 0 || ![regexp -line {slack \((MET|VIOLATED)\)$} $text]} {
        fail "no path in $file"
    }

    puts [format "FIGURE flat_%s_%s_%s_ps wns %.2f tns %.2f" $check_name $mode $corner $wns $tns]
    if {$wns < 0} {
        lappend misses "$check_name slack $wns ps"
    }
}
if {[llength $misses]} {
    fail "[join $misses {, }] in $mode mode at the $corner corner, see $build/${run}_*.rpt"
}
puts "flat timing: pass, [join $checks { and }] in $mode mode at the $corner corner, see $build/${run}_*.rpt"
