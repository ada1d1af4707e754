# ==========================================================================
# patch.tcl
# Late change patched into the frozen slice database
# ==========================================================================

source $::env(PROJECT_ROOT)/flow/common/libraries.tcl
source $::env(PROJECT_ROOT)/flow/mrs_slice_eco/reroute.tcl

set build $::env(SLICE_BUILD)

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------
# Both synthesized netlists come as flat dumps (netlist.tcl), because one
# session holds only one design. Cells are kept by side and name, nets by
# side and name with their driver.
proc eco_read_netlist {side file} {
    global cells drivers ports net_names functions
    set in [open $file r]
    while {[gets $in line] >= 0} {
        if {[lindex $line 0] eq "function"} {
            lassign $line - master pin function
            regsub -all {([A-Z][A-Z0-9]*)} $function {$v(\1)} function
            set functions($master,$pin) "([string map {! ~ * & + |} $function]) & \$truth_mask"
        } elseif {[lindex $line 0] eq "port"} {
            lassign $line - name direction net
            dict set ports $side $name [list $direction $net]
            dict set net_names $side $net 1
            if {$direction eq "INPUT"} {
                set drivers($side,$net) [list port $name]
            }
        } else {
            lassign $line - name master role inputs outputs
            set cells($side,$name) [list $master $role $inputs $outputs]
            foreach {pin net} $inputs {
                dict set net_names $side $net 1
            }
            foreach {pin net} $outputs {
                set drivers($side,$net) [list $role $name $pin]
                dict set net_names $side $net 1
            }
        }
    }
    close $in
}

eco_read_netlist frozen  $build/frozen_netlist.txt
eco_read_netlist patched $build/patched_netlist.txt

# Registers keep their names through synthesis, less Yosys's cell suffix
proc eco_base_name {name} {
    regsub {\$_[A-Z0-9_]+_$} $name {} base
    return $base
}

# --------------------------------------------------------------------------
# Anchors
# --------------------------------------------------------------------------
# Nets that carry an RTL name in both netlists (module ports, registers'
# outputs, named wires) are the same signal on both sides. They cut the
# logic into small cones that are compared one by one, so a change reaches
# no further than the anchors around it: the FIFOs read push, whatever
# drives it.
# A name on a register's output, or on an inverter right after it, is left
# out: the other netlist may read that register without the name.
proc eco_register_alias {side net} {
    global drivers cells
    for {set depth 0} {$depth < 8} {incr depth} {
        if {![info exists drivers($side,$net)]} {
            return 0
        }
        lassign $drivers($side,$net) role name
        if {$role ne "gate"} {
            return 1
        }
        lassign $cells($side,$name) master - inputs
        if {[llength $inputs] != 2 || ![regexp {^(BUF|INV)x} $master]} {
            return 0
        }
        set net [lindex $inputs 1]
    }
    return 0
}

dict for {net -} [dict get $net_names frozen] {
    if {![regexp {(^|/)_[0-9]+_$} $net] && [dict exists $net_names patched $net] &&
        ![eco_register_alias frozen $net] && ![eco_register_alias patched $net]} {
        set anchor($net) 1
    }
}

# --------------------------------------------------------------------------
# Cone numbers
# --------------------------------------------------------------------------
# Synthesis buffers and sizes the two netlists differently where a fanout
# changed, so cells are compared by function (the name without size and
# flavour) and buffers are looked through.
proc eco_function {master} {
    regsub {x[0-9]*(p[0-9]+)?f?_ASAP7_75t_[A-Z]+$} $master {} function
    return $function
}

# Inputs that may be swapped: pins of one letter (A1, A2) are, and so are
# groups of equal size (A and B of AO22, B and C of OA211). The two cells
# of mixed nesting are taken pin by pin.
proc eco_symmetric {master} {
    expr {![regexp {^(A2O1A1I|O2A1O1I)} $master]}
}

proc eco_pin_groups {master inputs} {
    if {![eco_symmetric $master]} {
        return [lmap {pin net} $inputs {list $pin}]
    }
    set groups {}
    foreach {pin net} $inputs {
        regexp {^([A-Z]+)} $pin -> letter
        dict lappend groups $letter $pin
    }
    return [dict values $groups]
}

# The net behind the buffers that drive NET, up to the first anchor
proc eco_source {side net} {
    global drivers cells anchor
    while {[info exists drivers($side,$net)]} {
        lassign $drivers($side,$net) role name
        if {$role ne "gate" || [eco_function [lindex $cells($side,$name) 0]] ne "BUF"} {
            break
        }
        set net [dict get [lindex $cells($side,$name) 2] A]
        if {[info exists anchor($net)]} {
            break
        }
    }
    return $net
}

# Every net gets the number of the logic that drives it: the gate's
# function, its output pin and the numbers of its inputs, down to anchors,
# registers, clock gates, macros and ports. Equal numbers on the two sides
# mean the same logic on the same anchors and registers, whatever the gates
# and nets are called. ROOT numbers an anchor by its own logic, not by its
# name.
set cone_count 0
proc eco_cone {side net {root 0}} {
    global cones drivers cells cone_keys cone_count anchor
    if {!$root && [info exists anchor($net)]} {
        set key [list anchor $net]
    } elseif {!$root && [info exists cones($side,$net)]} {
        return $cones($side,$net)
    } elseif {[set source [eco_source $side $net]] ne $net} {
        return [eco_cone $side $source]
    } elseif {![info exists drivers($side,$net)]} {
        set key [list open $net]
    } else {
        lassign $drivers($side,$net) role name pin
        if {$role eq "port"} {
            set key [list port $name]
        } elseif {$role eq "gate"} {
            lassign $cells($side,$name) master - inputs
            set numbers {}
            foreach group [eco_pin_groups $master $inputs] {
                lappend numbers [lsort -integer [lmap input $group {eco_cone $side [dict get $inputs $input]}]]
            }
            if {[eco_symmetric $master]} {
                set numbers [lsort $numbers]
            }
            set key [list [eco_function $master] $pin $numbers]
        } else {
            set key [list $role [eco_base_name $name] $pin]
        }
    }
    if {![info exists cone_keys($key)]} {
        set cone_keys($key) [incr cone_count]
    }
    if {!$root} {
        set cones($side,$net) $cone_keys($key)
    }
    return $cone_keys($key)
}

# Frozen nets by cone number, first driver wins
foreach entry [array names drivers frozen,*] {
    set net [eco_source frozen [string range $entry 7 end]]
    set cone [eco_cone frozen $net]
    if {![info exists frozen_by_cone($cone)]} {
        set frozen_by_cone($cone) $net
    }
}

# Nets of a side whose cone number the other side lacks
foreach side {frozen patched} other {patched frozen} {
    foreach entry [array names drivers $side,*] {
        set net [eco_source $side [string range $entry [string length $side,] end]]
        set numbered($side,[eco_cone $side $net]) 1
    }
}
set shared_cuts 0
proc eco_own_logic {side other net} {
    expr {[eco_leaf $side $net] eq "" && ![info exists ::numbered($other,[eco_cone $side $net])]}
}

# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------
# Endpoints are the inputs of registers, clock gates and macros, matched by
# name. A register of the patched netlist that the frozen one lacks is new.
# An anchor or endpoint whose cone number differs is changed.
set frozen_by_base {}
foreach entry [array names cells frozen,*] {
    set name [string range $entry 7 end]
    if {[lindex $cells($entry) 1] ne "gate"} {
        dict set frozen_by_base [eco_base_name $name] $name
    }
}

set new_registers {}
set changed_endpoints {}
set patched_by_base {}
foreach entry [lsort [array names cells patched,*]] {
    set name [string range $entry 8 end]
    lassign $cells($entry) master role inputs
    if {$role eq "gate"} {
        continue
    }
    set base [eco_base_name $name]
    dict set patched_by_base $base $name
    if {![dict exists $frozen_by_base $base]} {
        if {$role ne "flop"} {
            error "patch: new $role $name, only new flops are handled"
        }
        lappend new_registers $name
        continue
    }
    set frozen_name [dict get $frozen_by_base $base]
    set frozen_inputs [lindex $cells(frozen,$frozen_name) 2]
    foreach {pin net} $inputs {
        if {![dict exists $frozen_inputs $pin]} {
            error "patch: $name has a new input $pin"
        }
        if {[eco_cone patched $net] != [eco_cone frozen [dict get $frozen_inputs $pin]]} {
            lappend changed_endpoints [list $frozen_name $pin $net]
        }
    }
}
set removed [lsort [lmap base [dict keys $frozen_by_base] {
    expr {[dict exists $patched_by_base $base] ? [continue] : $base}
}]]
if {[llength $removed]} {
    error "patch: [llength $removed] registers left the design, which this stage does not handle: [lrange $removed 0 9]"
}

set changed_anchors {}
foreach net [lsort [array names anchor]] {
    if {[eco_cone patched $net 1] != [eco_cone frozen $net 1]} {
        lappend changed_anchors $net
    }
}

# --------------------------------------------------------------------------
# Truth tables
# --------------------------------------------------------------------------
# Resynthesis also rebuilds logic that did not change (a mux tree as OR2 in
# one netlist and OR4 in the other). A changed anchor or endpoint whose two
# cones read at most 24 cuts is compared by its whole truth table, and one
# that agrees is not changed. Failing that, nets of a cone number that both
# sides hold count as cuts too, which proves less but reads fewer cuts.
proc eco_leaf {side net} {
    global drivers anchor numbered
    set net [eco_source $side $net]
    if {[info exists anchor($net)]} {
        return [list anchor $net]
    }
    if {![info exists drivers($side,$net)]} {
        return [list open $net]
    }
    lassign $drivers($side,$net) role name pin
    set other [expr {$side eq "frozen" ? "patched" : "frozen"}]
    switch $role {
        gate    {
            if {!$::shared_cuts} {
                return ""
            }
            set cone [eco_cone $side $net]
            return [expr {[info exists numbered($other,$cone)] ? [list cone $cone] : ""}]
        }
        port    {return [list port $name]}
        default {return [list $role [eco_base_name $name] $pin]}
    }
}

# The cuts below NET, at most LIMIT of them, or "" past that
proc eco_support {side net limit {root 0}} {
    global drivers cells supports
    if {!$root} {
        set leaf [eco_leaf $side $net]
        if {$leaf ne ""} {
            return [list $leaf]
        }
        set net [eco_source $side $net]
        if {[info exists supports($side,$net,$limit,$::shared_cuts)]} {
            return $supports($side,$net,$limit,$::shared_cuts)
        }
    }
    if {![info exists drivers($side,$net)]} {
        return ""
    }
    set supports($side,$net,$limit,$::shared_cuts) ""
    set support {}
    foreach {pin input} [lindex $cells($side,[lindex $drivers($side,$net) 1]) 2] {
        set below [eco_support $side $input $limit]
        if {$below eq ""} {
            return ""
        }
        foreach leaf $below {
            dict set support $leaf 1
        }
        if {[dict size $support] > $limit} {
            return ""
        }
    }
    if {!$root} {
        set supports($side,$net,$limit,$::shared_cuts) [dict keys $support]
    }
    return [dict keys $support]
}

proc eco_truth {side net {root 0}} {
    global drivers cells functions truth_leaves truth_memo truth_mask
    if {!$root} {
        set leaf [eco_leaf $side $net]
        if {$leaf ne ""} {
            return [dict get $truth_leaves $leaf]
        }
        set net [eco_source $side $net]
        if {[info exists truth_memo($side,$net)]} {
            return $truth_memo($side,$net)
        }
    }
    lassign $drivers($side,$net) - gate pin
    lassign $cells($side,$gate) master - inputs
    foreach {input from} $inputs {
        set v($input) [eco_truth $side $from]
    }
    set value [expr $functions($master,$pin)]
    if {!$root} {
        set truth_memo($side,$net) $value
    }
    return $value
}

# Whether the patched and frozen nets compute the same function of their
# cuts, with frozen nets replaced by patched ones as SUBSTITUTIONS give
# (frozen net, patched net, and so on), proved by every pattern of at most
# LIMIT cuts. Random patterns would miss a counter's long carry, so a
# comparison of more cuts fails.
proc eco_same_truth {patched_net frozen_net root {substitutions {}}} {
    set same [eco_same_truth_cuts $patched_net $frozen_net $root $substitutions 24]
    if {$same == -1} {
        set ::shared_cuts 1
        set same [eco_same_truth_cuts $patched_net $frozen_net $root $substitutions 24]
        set ::shared_cuts 0
    }
    if {$same == -1} {
        set same [eco_abc_same [list [list $patched_net $frozen_net $root]] $substitutions]
    }
    return [expr {$same == 1}]
}

# --------------------------------------------------------------------------
# Proofs of more cuts
# --------------------------------------------------------------------------
# Past 24 cuts a truth table is too large. The two sides' cones of PAIRS
# (patched net, frozen net, root) are then written as BLIF, with the cuts
# as inputs, and ABC's combinational equivalence check proves them.
set abc_runs 0
proc eco_onset {master pin pins} {
    global functions onsets truth_mask
    if {[info exists onsets($master,$pin,$pins)]} {
        return $onsets($master,$pin,$pins)
    }
    set saved [expr {[info exists truth_mask] ? $truth_mask : 1}]
    set truth_mask 1
    set rows ""
    for {set value 0} {$value < (1 << [llength $pins])} {incr value} {
        set row ""
        set index 0
        foreach input $pins {
            set v($input) [expr {($value >> $index) & 1}]
            append row $v($input)
            incr index
        }
        if {[expr $functions($master,$pin)]} {
            append rows [expr {[llength $pins] ? "$row 1" : "1"}] \n
        }
    }
    set truth_mask $saved
    set onsets($master,$pin,$pins) $rows
    return $rows
}

proc eco_blif_node {side net root substitutions} {
    global blif drivers cells
    if {!$root} {
        if {$side eq "frozen" && [dict exists $substitutions [eco_source frozen $net]]} {
            return [eco_blif_node patched [dict get $substitutions [eco_source frozen $net]] 0 $substitutions]
        }
        set leaf [eco_leaf $side $net]
        if {$leaf ne ""} {
            if {![dict exists $blif(inputs) $leaf]} {
                dict set blif(inputs) $leaf i[dict size $blif(inputs)]
            }
            return [dict get $blif(inputs) $leaf]
        }
        set net [eco_source $side $net]
        if {[info exists blif(node,$side,$net)]} {
            return $blif(node,$side,$net)
        }
    }
    lassign $drivers($side,$net) - gate pin
    lassign $cells($side,$gate) master - inputs
    set names [lmap {input from} $inputs {eco_blif_node $side $from 0 $substitutions}]
    set node n[incr blif(count)]
    append blif(text) ".names [join $names] $node\n" [eco_onset $master $pin [dict keys $inputs]]
    if {!$root} {
        set blif(node,$side,$net) $node
    }
    return $node
}

proc eco_abc_same {pairs substitutions} {
    global blif build abc_runs
    set blif(inputs) {}
    set blif(count) 0
    set texts {}
    foreach side {patched frozen} at {0 1} {
        array unset blif node,*
        set blif(text) ""
        set index 0
        foreach pair $pairs {
            set node [eco_blif_node $side [lindex $pair $at] [lindex $pair 2] [expr {$side eq "frozen" ? $substitutions : {}}]]
            append blif(text) ".names $node o$index\n1 1\n"
            incr index
        }
        lappend texts $blif(text)
    }
    set files {}
    foreach side {patched frozen} text $texts {
        set file $build/cec_$side.blif
        set out [open $file w]
        puts $out ".model cone"
        puts $out ".inputs [dict values $blif(inputs)]"
        puts $out ".outputs [lmap index [lsearch -all $pairs *] {string cat o $index}]"
        puts -nonewline $out $text
        puts $out ".end"
        close $out
        lappend files $file
    }
    incr abc_runs
    catch {exec yosys-abc -c "cec [join $files]" 2>@1} result
    return [expr {[string match "*Networks are equivalent*" $result] ? 1 : 0}]
}

proc eco_same_truth_cuts {patched_net frozen_net root substitutions limit} {
    global truth_memo
    set support {}
    foreach {side net top} [list patched $patched_net $root frozen $frozen_net $root] {
        set below [eco_support $side $net $limit $top]
        if {$below eq ""} {
            return -1
        }
        foreach leaf $below {
            dict set support $leaf 1
        }
    }
    foreach {frozen patched} $substitutions {
        foreach leaf [eco_support patched $patched 64] {
            dict set support $leaf 1
        }
    }
    set support [dict keys $support]
    if {[llength $support] > $limit} {
        return -1
    }
    for {set set 0} {$set < [eco_pattern_sets $support]} {incr set} {
        eco_load_patterns $support $set
        foreach {frozen patched} $substitutions {
            set truth_memo(frozen,[eco_source frozen $frozen]) [eco_truth patched $patched]
        }
        if {[eco_truth patched $patched_net $root] != [eco_truth frozen $frozen_net $root]} {
            return 0
        }
    }
    return 1
}

# Input patterns for the cuts of SUPPORT, in sets of one bit a pattern.
# Up to 24 cuts every pattern is given: all of the first 14 in each set,
# and one value of the others a set. Past that, eight sets of 4,096 random
# patterns stand in, from a fixed seed. Most sets lean towards ones or
# zeros, so that long carries and wide compares come true.
set simulated 0
proc eco_pattern_sets {support} {
    expr {[llength $support] > 24 ? 8 : 1 << max(0, [llength $support] - 14)}
}

proc eco_load_patterns {support set} {
    global truth_leaves truth_memo truth_mask exhaustive_patterns random_patterns
    array unset truth_memo
    set truth_leaves {}
    if {[llength $support] > 24} {
        set truth_mask [expr {(1 << 4096) - 1}]
        set bias [lindex {0.5 0.5 0.9 0.1 0.97 0.03 0.995 0.005} $set]
        set index 0
        foreach leaf $support {
            if {![info exists random_patterns($set,$index)]} {
                expr {srand(1 + 1000 * $set + $index)}
                set bits ""
                for {set bit 0} {$bit < 4096} {incr bit} {
                    append bits [expr {rand() < $bias}]
                }
                set random_patterns($set,$index) [expr "0b$bits"]
            }
            dict set truth_leaves $leaf $random_patterns($set,$index)
            incr index
        }
        return
    }
    set inner [lrange $support 0 13]
    set size [expr {1 << [llength $inner]}]
    set truth_mask [expr {(1 << $size) - 1}]
    set index 0
    foreach leaf $inner {
        if {![info exists exhaustive_patterns($size,$index)]} {
            set run [expr {1 << $index}]
            set bits [string repeat "[string repeat 1 $run][string repeat 0 $run]" [expr {$size / (2 * $run)}]]
            set exhaustive_patterns($size,$index) [expr "0b$bits"]
        }
        dict set truth_leaves $leaf $exhaustive_patterns($size,$index)
        incr index
    }
    set index 0
    foreach leaf [lrange $support 14 end] {
        dict set truth_leaves $leaf [expr {($set >> $index) & 1 ? $truth_mask : 0}]
        incr index
    }
}

set changed_anchors [lmap net $changed_anchors {
    expr {[eco_same_truth $net $net 1] ? [continue] : $net}
}]
set changed_endpoints [lmap entry $changed_endpoints {
    lassign $entry name pin net
    expr {[eco_same_truth $net [dict get [lindex $cells(frozen,$name) 2] $pin] 0] ? [continue] : $entry}
}]

# --------------------------------------------------------------------------
# Substitutions
# --------------------------------------------------------------------------
# Resynthesis restructures the logic around a change (each counter bit's
# update is rebuilt around the new permit), so cones rarely match gate by
# gate. Instead a changed endpoint is mended, where it can be, by giving one
# frozen net of its cone the function of one patched net of its cone, both
# with logic of their own and proved by truth table. The frozen net then
# changes for every register that reads it, so each of those is proved
# too. Only changed anchors may read it, because those are driven anew. One
# substitution found serves every other endpoint that it mends.

# The nets of a cone down to its cuts
proc eco_cone_nets {side net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[eco_leaf $side $net] ne ""} {
            continue
        }
        set net [eco_source $side $net]
        if {[dict exists $found $net]} {
            continue
        }
        dict set found $net 1
        lassign $::drivers($side,$net) - gate
        foreach {pin input} [lindex $::cells($side,$gate) 2] {
            lappend nets $input
        }
    }
    return [dict keys $found]
}

# The registers, clock gates and macros (name and pin) and the anchors that
# read a frozen net through logic without a cut
proc eco_readers {net} {
    global cells anchor readers_of
    if {[info exists readers_of($net)]} {
        return $readers_of($net)
    }
    set top $net
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [eco_loads $net] {
            lassign $load name pin
            lassign $cells(frozen,$name) - role - outputs
            if {$role ne "gate"} {
                dict set found [list $name $pin] 1
                continue
            }
            set output [lindex $outputs 1]
            if {[info exists anchor($output)]} {
                dict set found [list anchor $output] 1
            } elseif {![dict exists $seen $output]} {
                dict set seen $output 1
                lappend nets $output
            }
        }
    }
    set readers_of($top) [dict keys $found]
    return $readers_of($top)
}

# Loads of every frozen net: cell and pin. Those behind buffers count as
# loads of the net ahead of them, up to an anchor.
foreach entry [array names cells frozen,*] {
    set name [string range $entry 7 end]
    foreach {pin net} [lindex $cells($entry) 2] {
        lappend loads($net) [list $name $pin]
    }
}
proc eco_loads {net} {
    global loads cells anchor
    set found {}
    foreach load [expr {[info exists loads($net)] ? $loads($net) : {}}] {
        lassign $load name pin
        lassign $cells(frozen,$name) master role - outputs
        set output [lindex $outputs 1]
        if {$role eq "gate" && [eco_function $master] eq "BUF" && ![info exists anchor($output)]} {
            lappend found {*}[eco_loads $output]
        } else {
            lappend found $load
        }
    }
    return $found
}

# Whether substituting PATCHED for FROZEN keeps or makes every reader
# equal to the patched netlist
proc eco_substitution_holds {frozen patched} {
    global cells patched_by_base changed_anchors
    foreach reader [eco_readers $frozen] {
        lassign $reader name pin
        if {$name eq "anchor"} {
            if {$pin ni $changed_anchors} {
                return 0
            }
            continue
        }
        set patched_inputs [lindex $cells(patched,[dict get $patched_by_base [eco_base_name $name]]) 2]
        set frozen_inputs [lindex $cells(frozen,$name) 2]
        set pair [list [dict get $patched_inputs $pin] [dict get $frozen_inputs $pin] 0]
        set same [eco_same_truth_cuts {*}$pair [list $frozen $patched] 24]
        if {$same == 0} {
            return 0
        }
        if {$same == -1} {
            lappend large $pair
        }
    }
    if {[info exists large]} {
        return [eco_abc_same $large [list $frozen $patched]]
    }
    return 1
}

# Candidates for the frozen net FROZEN in the cone of the endpoint input
# pair (PATCHED_NET, FROZEN_NET): the patched nets of CANDIDATES whose
# value is, for every input pattern, one that makes the frozen cone agree
# with the patched one. Patterns where either value would do are free.
proc eco_fitting {patched_net frozen_net frozen candidates} {
    global truth_memo truth_mask
    set support {}
    foreach {side net} [list patched $patched_net frozen $frozen_net] {
        set below [eco_support $side $net 64]
        if {$below eq ""} {
            return {}
        }
        foreach leaf $below {
            dict set support $leaf 1
        }
    }
    set support [dict keys $support]
    if {[llength $support] > 24} {
        incr ::simulated
    }
    set source [eco_source frozen $frozen]
    for {set set 0} {$set < [eco_pattern_sets $support]} {incr set} {
        eco_load_patterns $support $set
        set wanted [eco_truth patched $patched_net]
        set values [lmap candidate $candidates {eco_truth patched $candidate}]
        set agree {}
        foreach constant [list 0 $truth_mask] {
            foreach entry [array names truth_memo frozen,*] {
                unset truth_memo($entry)
            }
            set truth_memo(frozen,$source) $constant
            lappend agree [expr {~([eco_truth frozen $frozen_net] ^ $wanted) & $truth_mask}]
        }
        lassign $agree with_zero with_one
        if {~($with_zero | $with_one) & $truth_mask} {
            return {}
        }
        set must_one  [expr {$with_one & ~$with_zero & $truth_mask}]
        set must_zero [expr {$with_zero & ~$with_one & $truth_mask}]
        set kept {}
        foreach candidate $candidates truth $values {
            if {!($truth & $must_zero) && !(~$truth & $must_one & $truth_mask)} {
                lappend kept $candidate
            }
        }
        set candidates $kept
        if {![llength $candidates]} {
            return {}
        }
    }
    return $candidates
}

set substitutions {}
set mended {}
foreach entry $changed_endpoints {
    lassign $entry name pin net
    set frozen_input [dict get [lindex $cells(frozen,$name) 2] $pin]
    if {[eco_support patched $net 64] eq "" || [eco_support frozen $frozen_input 64] eq ""} {
        continue
    }
    set done 0
    set cone_nets [eco_cone_nets frozen $frozen_input]
    dict for {frozen patched} $substitutions {
        if {$frozen in $cone_nets && [eco_same_truth $net $frozen_input 0 [list $frozen $patched]]} {
            set done 1
            break
        }
    }
    if {!$done} {
        # Frozen nets shared by the most registers first; the input's own
        # net would only rewire the endpoint.
        set root [eco_source frozen $frozen_input]
        set frozen_nets {}
        foreach other $cone_nets {
            if {$other ne $root && [eco_own_logic frozen patched $other]} {
                lappend frozen_nets [list [llength [eco_readers $other]] $other]
            }
        }
        set frozen_nets [lmap pair [lsort -integer -decreasing -index 0 $frozen_nets] {lindex $pair 1}]
        set patched_nets [lmap other [eco_cone_nets patched $net] {
            expr {[eco_own_logic patched frozen $other] ? $other : [continue]}
        }]
        foreach frozen $frozen_nets {
            if {[dict exists $substitutions $frozen]} {
                continue
            }
            foreach patched [eco_fitting $net $frozen_input $frozen $patched_nets] {
                if {[eco_substitution_holds $frozen $patched]} {
                    dict set substitutions $frozen $patched
                    set done 1
                    break
                }
            }
            if {$done} {
                break
            }
        }
    }
    if {$done} {
        dict set mended $entry 1
    }
}
set changed_endpoints [lmap entry $changed_endpoints {expr {[dict exists $mended $entry] ? [continue] : $entry}}]
# Each substitution was proved with the others undone, so every register
# that reads one is compared again with all of those in its cone applied.
set readers_checked {}
dict for {frozen patched} $substitutions {
    set substituted($frozen) $patched
}
dict for {frozen patched} $substitutions {
    foreach reader [eco_readers $frozen] {
        lassign $reader name pin
        if {$name eq "anchor" || [dict exists $readers_checked $reader]} {
            continue
        }
        dict set readers_checked $reader 1
        set patched_input [dict get [lindex $cells(patched,[dict get $patched_by_base [eco_base_name $name]]) 2] $pin]
        set frozen_input [dict get [lindex $cells(frozen,$name) 2] $pin]
        set cone_nets [eco_cone_nets frozen $frozen_input]
        set applied {}
        dict for {other with} $substitutions {
            if {$other in $cone_nets} {
                lappend applied $other $with
            }
        }
        if {![eco_same_truth $patched_input $frozen_input 0 $applied]} {
            error "patch: the substitutions together break $name/$pin"
        }
    }
}
puts "patch: [dict size $substitutions] substitutions mend [dict size $mended] endpoints"
puts "patch: $simulated candidate searches over more than 24 cuts used random patterns, $abc_runs proofs ran in ABC"

# --------------------------------------------------------------------------
# Matching
# --------------------------------------------------------------------------
# A changed cone is matched gate by gate from its anchor or endpoint back
# towards the change: two nets match when their numbers are equal, or when
# their gates have the same function and at least one pair of inputs
# matches in turn. A matched frozen gate whose inputs do not all match is
# rewired in place, so a change to one enable of the counters costs that
# enable's gates and not a copy of every counter bit's logic.
proc eco_match {patched_net frozen_net} {
    global match_patched match_frozen anchor
    set patched_net [eco_source patched $patched_net]
    set frozen_net  [eco_source frozen $frozen_net]
    if {[info exists anchor($patched_net)] || [info exists anchor($frozen_net)]} {
        return [expr {$patched_net eq $frozen_net}]
    }
    if {[info exists match_patched($patched_net)]} {
        return [expr {$match_patched($patched_net) eq $frozen_net}]
    }
    if {[info exists match_frozen($frozen_net)]} {
        return 0
    }
    if {[eco_cone patched $patched_net] == [eco_cone frozen $frozen_net]} {
        set match_patched($patched_net) $frozen_net
        set match_frozen($frozen_net) $patched_net
        return 1
    }
    return [eco_match_gates $patched_net $frozen_net]
}

proc eco_match_gates {patched_net frozen_net} {
    global match_patched match_frozen drivers cells
    if {![info exists drivers(patched,$patched_net)] || ![info exists drivers(frozen,$frozen_net)]} {
        return 0
    }
    lassign $drivers(patched,$patched_net) patched_role patched_gate patched_pin
    lassign $drivers(frozen,$frozen_net) frozen_role frozen_gate frozen_pin
    if {$patched_role ne "gate" || $frozen_role ne "gate" || $patched_pin ne $frozen_pin ||
        [eco_function [lindex $cells(patched,$patched_gate) 0]] ne [eco_function [lindex $cells(frozen,$frozen_gate) 0]]} {
        return 0
    }
    set match_patched($patched_net) $frozen_net
    set match_frozen($frozen_net) $patched_net
    set patched_inputs [lindex $cells(patched,$patched_gate) 2]
    set frozen_inputs  [lindex $cells(frozen,$frozen_gate) 2]
    set matched 0
    dict for {patched_pin frozen_pin} [eco_pair_pins $patched_gate $frozen_gate] {
        incr matched [eco_match [dict get $patched_inputs $patched_pin] [dict get $frozen_inputs $frozen_pin]]
    }
    if {!$matched} {
        unset match_patched($patched_net)
        unset match_frozen($frozen_net)
        return 0
    }
    return 1
}

# Input pins of a matched pair of gates, patched pin to frozen pin. Groups
# that may be swapped are paired by the most equal cone numbers, and pins
# within a pair of groups by equal numbers first.
proc eco_pair_pins {patched_gate frozen_gate} {
    global cells pin_pairs
    if {[info exists pin_pairs($patched_gate,$frozen_gate)]} {
        return $pin_pairs($patched_gate,$frozen_gate)
    }
    lassign $cells(patched,$patched_gate) master - patched_inputs
    set frozen_inputs [lindex $cells(frozen,$frozen_gate) 2]
    set pairs {}
    if {![eco_symmetric $master]} {
        foreach {pin net} $patched_inputs {
            dict set pairs $pin $pin
        }
        set pin_pairs($patched_gate,$frozen_gate) $pairs
        return $pairs
    }
    set cone_of {}
    foreach {pin net} $patched_inputs {
        dict set cone_of patched $pin [eco_cone patched $net]
    }
    foreach {pin net} $frozen_inputs {
        dict set cone_of frozen $pin [eco_cone frozen $net]
    }
    set free_groups [eco_pin_groups $master $frozen_inputs]
    foreach group [eco_pin_groups $master $patched_inputs] {
        set best ""
        foreach candidate $free_groups {
            if {[llength $candidate] != [llength $group]} {
                continue
            }
            set numbers [lmap pin $candidate {dict get $cone_of frozen $pin}]
            set score 0
            foreach pin $group {
                set at [lsearch -exact $numbers [dict get $cone_of patched $pin]]
                if {$at >= 0} {
                    incr score
                    set numbers [lreplace $numbers $at $at]
                }
            }
            if {$best eq "" || $score > $best_score} {
                set best $candidate
                set best_score $score
            }
        }
        set free_groups [lsearch -all -inline -not -exact $free_groups $best]
        set left {}
        foreach pin $group {
            set found ""
            foreach other $best {
                if {[dict get $cone_of frozen $other] == [dict get $cone_of patched $pin]} {
                    set found $other
                    break
                }
            }
            if {$found eq ""} {
                lappend left $pin
            } else {
                dict set pairs $pin $found
                set best [lsearch -all -inline -not -exact $best $found]
            }
        }
        foreach pin $left other $best {
            dict set pairs $pin $other
        }
    }
    set pin_pairs($patched_gate,$frozen_gate) $pairs
    return $pairs
}

# Whether a patched input net and a frozen one carry the same signal
proc eco_matched {patched_net frozen_net} {
    global match_patched anchor
    set patched_net [eco_source patched $patched_net]
    set frozen_net  [eco_source frozen $frozen_net]
    if {[info exists anchor($patched_net)] || [info exists anchor($frozen_net)]} {
        return [expr {$patched_net eq $frozen_net}]
    }
    expr {[info exists match_patched($patched_net)] && $match_patched($patched_net) eq $frozen_net}
}

# A matched frozen net whose number differs changes its function in place
proc eco_changes {frozen_net} {
    global match_frozen anchor substituted
    if {![info exists match_frozen($frozen_net)] || [info exists substituted($frozen_net)]} {
        return 0
    }
    set root [info exists anchor($frozen_net)]
    expr {[eco_cone patched $match_frozen($frozen_net) $root] != [eco_cone frozen $frozen_net $root]}
}

dict for {frozen patched} $substitutions {
    set match_patched([eco_source patched $patched]) $frozen
    set match_frozen($frozen) [eco_source patched $patched]
}
foreach entry $changed_endpoints {
    lassign $entry name pin net
    eco_match $net [dict get [lindex $cells(frozen,$name) 2] $pin]
}
puts "patch: [array size anchor] anchors, [llength $changed_anchors] changed"
puts "patch: [llength $new_registers] new registers, [llength $changed_endpoints] changed endpoints"

# --------------------------------------------------------------------------
# Frozen database
# --------------------------------------------------------------------------
read_db $::env(ECO_FROZEN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set frozen_instances [llength [$block getInsts]]

# --------------------------------------------------------------------------
# Consistency
# --------------------------------------------------------------------------
# A frozen net may change its function in place only if its gate is still
# in the database and every frozen load of it reads the same patched net.
# Else it keeps its old function, its own inputs are no longer rewired and
# the nets below it are looked at again. An anchor changes for all its
# loads, which is what its name says.
proc eco_load_agrees {load patched_net} {
    global cells drivers match_frozen patched_by_base substituted anchor changed_anchors
    lassign $load name pin
    lassign $cells(frozen,$name) - role - outputs
    set output [lindex $outputs 1]
    if {$role eq "gate" && ([info exists substituted($output)] || $output in $changed_anchors)} {
        return 1
    }
    if {$role ne "gate"} {
        set inputs [lindex $cells(patched,[dict get $patched_by_base [eco_base_name $name]]) 2]
        return [expr {[dict exists $inputs $pin] && [eco_source patched [dict get $inputs $pin]] eq $patched_net}]
    }
    set output [lindex $outputs 1]
    if {[llength $outputs] != 2 || ![info exists match_frozen($output)]} {
        return 0
    }
    set patched_gate [lindex $drivers(patched,$match_frozen($output)) 1]
    set inputs [lindex $cells(patched,$patched_gate) 2]
    dict for {patched_pin frozen_pin} [eco_pair_pins $patched_gate $name] {
        if {$frozen_pin eq $pin} {
            return [expr {[eco_source patched [dict get $inputs $patched_pin]] eq $patched_net}]
        }
    }
    return 0
}

set pending [lmap net [array names match_frozen] {expr {[eco_changes $net] ? $net : [continue]}}]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {![eco_changes $net]} {
        continue
    }
    set patched_net $match_frozen($net)
    set gate [lindex $drivers(frozen,$net) 1]
    set agrees [expr {[$block findInst $gate] ne "NULL"}]
    if {![info exists anchor($net)]} {
        foreach load [eco_loads $net] {
            if {$agrees && ![eco_load_agrees $load $patched_net]} {
                set agrees 0
            }
        }
    }
    if {$agrees} {
        continue
    }
    unset match_frozen($net)
    unset match_patched($patched_net)
    foreach {pin input} [lindex $cells(frozen,$gate) 2] {
        set input [eco_source frozen $input]
        if {[eco_changes $input]} {
            lappend pending $input
        }
    }
}

# Fill goes back in at the end. The global router follows every edit from
# here on.
remove_fillers
set before [eco_snapshot]
global_route -start_incremental

# The database net that carries a frozen netlist's net, on its driver's
# side. A synthesis buffer that repair removed is looked through, and an
# input port's net is taken behind its port buffer, where the logic reads
# it. Gives "" where the driver is gone.
proc eco_frozen_db_net {net} {
    global drivers cells moved_to
    if {[info exists moved_to($net)]} {
        return $moved_to($net)
    }
    set block [ord::get_db_block]
    lassign $drivers(frozen,$net) role name pin
    if {$role eq "port"} {
        set db_net [[$block findBTerm $name] getNet]
        set readers [$db_net getITerms]
        if {[llength $readers] == 1 && [string match BUF* [[[lindex $readers 0] getInst] getMaster] getName]]} {
            return [[[[lindex $readers 0] getInst] findITerm Y] getNet]
        }
        return $db_net
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$role eq "gate" && [eco_function [lindex $cells(frozen,$name) 0]] eq "BUF"} {
            return [eco_frozen_db_net [dict get [lindex $cells(frozen,$name) 2] A]]
        }
        return ""
    }
    set db_net [[$inst findITerm $pin] getNet]
    return [expr {$db_net eq "NULL" ? "" : $db_net}]
}

# A new cell of MASTER, copied from the patched gate NAME, with its inputs
# found by eco_db_net
set copy_count 0
set new_cells {}
proc eco_copy_gate {name} {
    global cells copy_count new_cells
    set block [ord::get_db_block]
    lassign $cells(patched,$name) master - inputs outputs
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_cell_[incr copy_count]]
    lappend new_cells $inst
    foreach {input from} $inputs {
        [$inst findITerm $input] connect [eco_db_net $from]
    }
    return $inst
}

# The database net for a patched netlist's net: the anchor of that name, its
# matched frozen net, a frozen net of the same cone number that keeps its
# function, a new flop's output, else the output of a copy of its gate. A
# substituted frozen net counts only once its loads have moved, because
# until then its net still carries the old logic.
proc eco_db_net {net} {
    global db_nets drivers cells frozen_by_cone anchor copy_count match_patched substituted moved_to
    if {[info exists db_nets($net)]} {
        return $db_nets($net)
    }
    if {[info exists anchor($net)]} {
        set db_net [eco_frozen_db_net $net]
        if {$db_net eq ""} {
            error "patch: anchor $net has no driver in the database"
        }
        set db_nets($net) $db_net
        return $db_net
    }
    set source [eco_source patched $net]
    if {$source ne $net} {
        return [eco_db_net $source]
    }
    if {[info exists db_nets($net)]} {
        return $db_nets($net)
    }
    set cone [eco_cone patched $net]
    set candidates {}
    if {[info exists match_patched($net)] &&
        (![info exists substituted($match_patched($net))] || [info exists moved_to($match_patched($net))])} {
        lappend candidates $match_patched($net)
    }
    if {[info exists frozen_by_cone($cone)] && ![eco_changes $frozen_by_cone($cone)]} {
        lappend candidates $frozen_by_cone($cone)
    }
    foreach frozen $candidates {
        set db_net [eco_frozen_db_net $frozen]
        if {$db_net ne ""} {
            set db_nets($net) $db_net
            return $db_net
        }
    }
    if {![info exists drivers(patched,$net)]} {
        error "patch: net $net has no driver"
    }
    lassign $drivers(patched,$net) role name pin
    if {$role ne "gate"} {
        error "patch: $role $name is not in the database"
    }
    set inst [eco_copy_gate $name]
    set db_net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    [$inst findITerm $pin] connect $db_net
    set db_nets($net) $db_net
    return $db_net
}

# --------------------------------------------------------------------------
# New registers
# --------------------------------------------------------------------------
# Each is created as the scan flop of its size and flavour, as in the frozen
# flow. Its output net exists before any cone is copied, because the cones
# may read it.
set new_flops {}
foreach name $new_registers {
    lassign $cells(patched,$name) master - inputs outputs
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
        error "patch: $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    set db_net [odb::dbNet_create $block eco_flop_[llength $new_flops]_QN]
    [$inst findITerm QN] connect $db_net
    set db_nets([dict get $outputs QN]) $db_net
    lappend new_flops $inst
    lappend new_cells $inst
}

# --------------------------------------------------------------------------
# Changed logic
# --------------------------------------------------------------------------
# Inputs of matched frozen gates that no longer match are moved to the
# patched logic. A changed anchor keeps its database net, which a copy of
# its patched gate now drives, so every load reads the new logic. A changed
# endpoint that did not match is moved to its new cone. Old drivers are
# left for the sweep below.
set rewires {}
foreach net [array names match_frozen] {
    if {![eco_changes $net]} {
        continue
    }
    set gate [lindex $drivers(frozen,$net) 1]
    set patched_gate [lindex $drivers(patched,$match_frozen($net)) 1]
    set frozen_inputs  [lindex $cells(frozen,$gate) 2]
    set patched_inputs [lindex $cells(patched,$patched_gate) 2]
    dict for {patched_pin frozen_pin} [eco_pair_pins $patched_gate $gate] {
        set input [dict get $patched_inputs $patched_pin]
        if {![eco_matched $input [dict get $frozen_inputs $frozen_pin]]} {
            lappend rewires [list $gate $frozen_pin $input]
        }
    }
}
foreach entry $changed_endpoints {
    lassign $entry name pin net
    if {![eco_matched $net [dict get [lindex $cells(frozen,$name) 2] $pin]]} {
        if {$pin eq "CLK"} {
            error "patch: the clock of $name changed, which this stage does not handle"
        }
        lappend rewires [list $name $pin $net]
    }
}
set redriven $changed_anchors

# Whether a frozen net's own driver is in the database, so its database
# net carries nothing else. Where repair removed a synthesis buffer, the
# net ahead of it serves other loads too.
proc eco_exclusive {net} {
    global drivers
    lassign $drivers(frozen,$net) role name
    expr {$role ne "port" && [[ord::get_db_block] findInst $name] ne "NULL"}
}

# Moves the frozen loads of NET, behind any synthesis buffers, to NEW_NET
proc eco_move_loads {net new_net} {
    global old_nets
    set block [ord::get_db_block]
    foreach load [eco_loads $net] {
        lassign $load name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "patch: load $name of $net is not in the database"
        }
        set iterm [$inst findITerm $pin]
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $new_net
    }
}

# A changed anchor keeps its database net where that is its own, and a copy
# of its patched gate drives it. Else the copy gets a net of its own and
# the anchor's frozen loads move to it. Nets are settled before any logic
# is built, because the copies may read each other.
set old_nets {}
set old_drivers {}
set anchor_count 0
foreach net $redriven {
    if {[eco_exclusive $net]} {
        set db_nets($net) [eco_frozen_db_net $net]
    } else {
        set db_nets($net) [odb::dbNet_create $block eco_anchor_[incr anchor_count]]
        set moved_to($net) $db_nets($net)
    }
}

# A substituted frozen net hands its loads to the patched net's logic, and
# its driver is left for the sweep.
dict for {frozen patched} $substitutions {
    set db_net [eco_frozen_db_net $frozen]
    if {$db_net eq ""} {
        error "patch: substituted net $frozen has no driver in the database"
    }
    set new_net [eco_db_net $patched]
    if {[eco_exclusive $frozen]} {
        foreach iterm [$db_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $new_net
            }
        }
        lappend old_nets [$db_net getName]
    } else {
        eco_move_loads $frozen $new_net
    }
    set moved_to($frozen) $new_net
}

foreach net $redriven {
    lassign $drivers(patched,$net) role name pin
    if {$role ne "gate"} {
        error "patch: anchor $net is driven by $role $name, not by a gate"
    }
    set db_net $db_nets($net)
    set inst [eco_copy_gate $name]
    if {[eco_exclusive $net]} {
        set old_driver [$db_net getFirstOutput]
        if {$old_driver ne "NULL"} {
            $old_driver disconnect
            lappend old_drivers [$old_driver getInst]
        }
    } else {
        eco_move_loads $net $db_net
    }
    [$inst findITerm $pin] connect $db_net
}

foreach inst $new_flops {
    set inputs [lindex $cells(patched,[$inst getName]) 2]
    [$inst findITerm D] connect [eco_db_net [dict get $inputs D]]
}

foreach rewire $rewires {
    lassign $rewire name pin net
    set iterm [[$block findInst $name] findITerm $pin]
    set new_net [eco_db_net $net]
    set old_net [$iterm getNet]
    if {$old_net ne $new_net} {
        $iterm disconnect
        $iterm connect $new_net
        lappend old_nets [$old_net getName]
    }
}
set in_place [llength [lmap net [array names match_frozen] {expr {[eco_changes $net] ? $net : [continue]}}]]
puts "patch: $in_place frozen nets change in place, [llength $rewires] pins rewired, [llength $redriven] anchors driven anew"

# --------------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------------
# A cell whose outputs no longer reach a load is removed, and its inputs
# are looked at in turn. Only the old cones are searched, so the tree's
# dummy loads and other cells with open outputs stay. The global router
# crashes on nets destroyed while it follows the edits (updateDirtyRoutes),
# so empty nets go after its incremental run.
set removed_cells 0
set dead_nets {}
set dead $old_drivers
while {[llength $old_nets] || [llength $dead]} {
    if {[llength $dead]} {
        set inst [lindex $dead 0]
        set dead [lrange $dead 1 end]
    } else {
        set net [$block findNet [lindex $old_nets 0]]
        set old_nets [lrange $old_nets 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend dead_nets [$net getName]
            continue
        }
        set inst [$driver getInst]
    }
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getBTerms]] ||
                [llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]]} {
                set busy 1
            }
        }
    }
    if {$busy} {
        continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend old_nets [[$iterm getNet] getName]
        } else {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        lappend dead_nets [$net getName]
    }
    incr removed_cells
}
puts "patch: [llength $new_cells] cells added, $removed_cells dead cells removed"

# Planned places
# --------------------------------------------------------------------------
# Each new cell starts at the mean of the pins it shares a net with, frozen
# pins where they are and new ones where the last pass put them. Clock,
# scan enable and other nets of more than 32 pins are left out.
proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set planned {}
for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[lsearch -exact $new_cells $other_inst] >= 0} {
                    if {![dict exists $planned $other_inst]} {
                        continue
                    }
                    lassign [dict get $planned $other_inst] x y
                } else {
                    lassign [eco_center $other_inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set planned $inst [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $planned $inst]} {
        error "patch: [$inst getName] shares no net with a placed cell"
    }
}

# --------------------------------------------------------------------------
# Clocks of the new flops
# --------------------------------------------------------------------------
# A new flop takes the clock leaf of the nearest frozen flop that the
# patched netlist clocks from the same net, gated or not.
set flops_by_clock {}
foreach entry [array names cells patched,*] {
    lassign $cells($entry) - role inputs
    if {$role eq "flop"} {
        dict lappend flops_by_clock [dict get $inputs CLK] [string range $entry 8 end]
    }
}
proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
foreach inst $new_flops {
    set clock [dict get [lindex $cells(patched,[$inst getName]) 2] CLK]
    set here [dict get $planned $inst]
    set nearest ""
    foreach name [dict get $flops_by_clock $clock] {
        if {![dict exists $frozen_by_base [eco_base_name $name]]} {
            continue
        }
        set sibling [$block findInst [dict get $frozen_by_base [eco_base_name $name]]]
        set distance [eco_distance $here [eco_center $sibling]]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $sibling
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "patch: no frozen flop shares the clock of [$inst getName]"
    }
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# The new flops join the one chain that passes nearest to them, which keeps
# the other chains' lengths. Each goes in at the hop that it lengthens
# least, ahead of the hop's second flop, and takes that flop's scan enable.
# Hold cells on a hop stay in front of the new flop.
proc eco_scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc eco_place_of {inst} {
    global planned
    if {[dict exists $planned $inst]} {
        return [dict get $planned $inst]
    }
    return [eco_center $inst]
}

set chains {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]] {
    set order {}
    set net [[$block findBTerm $port] getNet]
    while {[set next [eco_scan_successor $net]] ne ""} {
        lappend order $next
        set net [[$next findITerm QN] getNet]
    }
    lappend chains $order
}

set sum_x 0
set sum_y 0
foreach inst $new_flops {
    lassign [dict get $planned $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set centre [list [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]]
set chain_index ""
for {set index 0} {$index < [llength $chains]} {incr index} {
    foreach inst [lindex $chains $index] {
        set distance [eco_distance $centre [eco_center $inst]]
        if {$chain_index eq "" || $distance < $chain_distance} {
            set chain_index $index
            set chain_distance $distance
        }
    }
}
set chain_lengths [lmap order $chains {llength $order}]

set order [lindex $chains $chain_index]
foreach inst $new_flops {
    set here [dict get $planned $inst]
    set best ""
    for {set hop 1} {$hop < [llength $order]} {incr hop} {
        set from [eco_place_of [lindex $order $hop-1]]
        set to   [eco_place_of [lindex $order $hop]]
        set cost [expr {[eco_distance $from $here] + [eco_distance $here $to] - [eco_distance $from $to]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $hop
            set best_cost $cost
        }
    }
    set next [lindex $order $best]
    set scan_input [$next findITerm SI]
    set hop_net [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SI] connect $hop_net
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    $scan_input connect [[$inst findITerm QN] getNet]
    set order [linsert $order $best $inst]
}
lset chains $chain_index $order
puts "patch: new flops in chain $chain_index, [lindex $chain_lengths $chain_index] to [llength $order] flops"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
# New cells go to their planned places and are legalized with every frozen
# cell locked.
foreach inst $new_cells {
    lassign [dict get $planned $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
set legalized [eco_legalize $before]

set distance 0
foreach inst $new_cells {
    lassign [dict get $planned $inst] x y
    set offset [eco_distance [list $x $y] [eco_center $inst]]
    set distance [expr {max($distance, $offset)}]
}
puts [format "patch: %d cells legalized, new cells at most %.1f um from their planned places" \
    $legalized [expr {$distance / double($dbu)}]]

# --------------------------------------------------------------------------
# Global route of the changed nets
# --------------------------------------------------------------------------
# A net whose pins changed loses its wires, so the detailed router takes it
# whole. Nets that only lost a load are taken too, so no stub is left.
set changed_nets [eco_changed_nets $before]
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "patch: [llength $changed_nets] nets to route"
global_route -end_incremental -congestion_report_file $build/congestion_patch.rpt
foreach name [lsort -unique $dead_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set report [open $build/patch.rpt w]
puts $report [format "%-22s %d" frozen_instances  $frozen_instances]
puts $report [format "%-22s %d" new_registers     [llength $new_flops]]
puts $report [format "%-22s %d" changed_anchors   [llength $changed_anchors]]
puts $report [format "%-22s %d" substitutions     [dict size $substitutions]]
puts $report [format "%-22s %d" mended_endpoints  [dict size $mended]]
puts $report [format "%-22s %d" changed_endpoints [llength $changed_endpoints]]
puts $report [format "%-22s %d" rewired_pins      [llength $rewires]]
puts $report [format "%-22s %d" random_searches   $simulated]
puts $report [format "%-22s %d" abc_proofs        $abc_runs]
puts $report [format "%-22s %d" cells_added       [llength $new_cells]]
puts $report [format "%-22s %d" cells_removed     $removed_cells]
puts $report [format "%-22s %d" nets_to_route     [llength $changed_nets]]
puts $report [format "%-22s %d" scan_chain        $chain_index]
puts $report [format "%-22s %s" chain_lengths     [lmap order $chains {llength $order}]]
puts $report ""
foreach net $changed_anchors {
    puts $report [format "anchor      %s" $net]
}
dict for {frozen patched} $substitutions {
    puts $report [format "substituted %-40s by %s" $frozen $patched]
}
foreach entry $changed_endpoints {
    puts $report [format "endpoint    %s/%s" [lindex $entry 0] [lindex $entry 1]]
}
foreach rewire $rewires {
    puts $report [format "rewired     %s/%s" [lindex $rewire 0] [lindex $rewire 1]]
}
foreach inst $new_flops {
    puts $report [format "new         %-40s on %s" [$inst getName] [[[$inst findITerm CLK] getNet] getName]]
}
close $report
puts [exec head -13 $build/patch.rpt]

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
set names [open $build/patch_cells.txt w]
foreach inst $new_cells {
    puts $names [$inst getName]
}
close $names
write_db $build/patch.odb
