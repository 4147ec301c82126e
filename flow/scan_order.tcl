# ============================================================================
# scan_order.tcl  Scan chains restitched along the built clock tree
# ============================================================================
# Sourced by the tree hook once the tree is built, the SDC read and the
# parasitics estimated. Placement stitched the chains by location alone, so
# consecutive flops often sat on leaves of the tree whose shift arrivals
# differ, and a later capture than launch needed a hold buffer on the
# direct QN to SI connection. At FF such a link has about 14 ps of hold
# slack on one leaf, and OCV on the clock path that two leaves do not
# share takes some of it.
#
# Each domain keeps its number of chains and their lengths, and each chain
# its scan_in port and scan_out gate. Chains are now made of whole leaves,
# so that most links stay on one leaf, and a chain passes from leaf to
# leaf in falling order of arrival with steps of several picoseconds,
# which cover the OCV of the clock path that two leaves do not share.
# Inside a leaf the nearest flop comes next.
set block [ord::get_db_block]

proc scan_next_flop {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found flop $iterm
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach item [scan_next_flop [$output getNet]] { lappend found $item }
                }
            }
        }
    }
    return $found
}

proc scan_clock_arrival {inst} {
    set pin [get_pins [$inst getName]/CLK]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "scan order: [$inst getName] has no clock arrival" }
    return [expr {[$path arrival] * 1e12}]
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_path_length {flops} {
    set length 0
    set last ""
    foreach inst $flops {
        set here [scan_center $inst]
        if {$last ne ""} {
            incr length [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        }
        set last $here
    }
    return $length
}

# Nets from the tree's root down to the flop's clock pin, through tree
# buffers, clock gates and inverters, and the edge at the flop
proc scan_tree_path {inst} {
    set path {}
    set invert [string match SDFL* [[$inst getMaster] getName]]
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 50} {incr depth} {
        set path [linsert $path 0 [$net getName]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match *.u_out [$driver getName]]} {
            return [list $path [expr {$driver eq "" ? "port" : [$driver getName]}] $invert]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match INV* $master] || [string match CKINV* $master]} {
            set invert [expr {!$invert}]
            set net [[$driver findITerm A] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    error "scan order: the clock of [$inst getName] has no root within 50 cells"
}

# Arrivals are read in functional mode. Below its clock mux a tree is the
# same in both modes, and in shift OpenSTA passes no edge through a clock
# gate whose test enable is held at 1.
set_case_analysis 0 [get_ports test_mode]
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# A chain is traced from the net behind its scan_in port buffer, through SI
# and QN and any repair buffer, to the AND gate that drives scan_out.
set dbu [$block getDbUnitsPerMicron]
set chains {}
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set head $net
    set flops {}
    while {1} {
        set next [scan_next_flop $net]
        if {[llength $next] == 0} break
        if {[llength $next] != 2} { error "scan order: chain $index forks at [$net getName]" }
        set inst [[lindex $next 1] getInst]
        lappend flops $inst
        if {[llength $flops] > 1000} { error "scan order: chain $index does not end" }
        set net [[$inst findITerm QN] getNet]
    }
    set gate [$block findInst "scan_out_gate_$index"]
    if {$gate eq "NULL" || [llength $flops] == 0} { error "scan order: chain $index has no flops or no scan_out gate" }
    lappend chains [dict create index $index head $head flops $flops gate $gate]
}
if {[llength $chains] != 32} { error "scan order: found [llength $chains] chains, expected 32" }

# ----------------------------------------------------------------------------
# Tree order per domain
# ----------------------------------------------------------------------------
set domains [dict create]
unset -nocomplain scan_path
unset -nocomplain scan_time
foreach chain $chains {
    foreach inst [dict get $chain flops] {
        lassign [scan_tree_path $inst] path root invert
        set scan_path($inst) $path
        set scan_time($inst) [scan_clock_arrival $inst]
        set key "$root $invert"
    }
    dict lappend domains $key $chain
}

set length_before 0
set length_after 0
set links_same_leaf 0
set links_total 0
dict for {key domain_chains} $domains {
    set all {}
    foreach chain $domain_chains {
        foreach inst [dict get $chain flops] {
            if {[lindex [scan_tree_path $inst] 1] ne [lindex $key 0]} {
                error "scan order: chain [dict get $chain index] mixes clock domains"
            }
            lappend all $inst
        }
    }

    # Leaves by latest arrival, each flop list in nearest-neighbour order
    unset -nocomplain leaf_flops
    unset -nocomplain leaf_latest
    foreach inst $all {
        set leaf [lindex $scan_path($inst) end]
        lappend leaf_flops($leaf) $inst
        if {![info exists leaf_latest($leaf)] || $scan_time($inst) > $leaf_latest($leaf)} { set leaf_latest($leaf) $scan_time($inst) }
    }
    set leaf_order [lsort -real -decreasing -index 1 [lmap leaf [array names leaf_flops] {list $leaf $leaf_latest($leaf)}]]

    # Each leaf goes to the chain with the most room left, so a chain takes
    # every K-th leaf of the K chains in the domain, and its links between
    # leaves step down by about 1/K of the domain's arrival range.
    unset -nocomplain room
    unset -nocomplain stages_of
    foreach chain $domain_chains {
        set room([dict get $chain index]) [llength [dict get $chain flops]]
        set stages_of([dict get $chain index]) {}
    }
    foreach entry $leaf_order {
        set group $leaf_flops([lindex $entry 0])
        while {[llength $group]} {
            set target ""
            foreach chain [lsort -integer [array names room]] {
                if {$target eq "" || $room($chain) > $room($target)} { set target $chain }
            }
            set last [expr {[llength $stages_of($target)] ? [lindex $stages_of($target) end] : [lindex $group 0]}]
            while {[llength $group] && $room($target) > 0} {
                lassign [scan_center $last] last_x last_y
                set best 0
                set best_distance ""
                for {set i 0} {$i < [llength $group]} {incr i} {
                    lassign [scan_center [lindex $group $i]] x y
                    set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $i
                        set best_distance $distance
                    }
                }
                set last [lindex $group $best]
                lappend stages_of($target) $last
                incr room($target) -1
                set group [lreplace $group $best $best]
            }
        }
    }

    # ------------------------------------------------------------------------
    # Cut into the domain's chains and restitch
    # ------------------------------------------------------------------------
    set old_nets {}
    foreach chain $domain_chains {
        foreach inst [dict get $chain flops] {
            set iterm [$inst findITerm SI]
            lappend old_nets [$iterm getNet]
            $iterm disconnect
        }
        set gate_input [[dict get $chain gate] findITerm A]
        lappend old_nets [$gate_input getNet]
        $gate_input disconnect
    }

    foreach chain $domain_chains {
        set stages $stages_of([dict get $chain index])

        # A synchronizer's first stage may be metastable, so it never ends a chain.
        set tail [expr {[llength $stages] - 1}]
        while {$tail >= 0 && [string match *stage1_q* [[lindex $stages $tail] getName]]} { incr tail -1 }
        if {$tail < 0} { error "scan order: chain [dict get $chain index] holds only synchronizer first stages" }
        set stages [concat [lreplace $stages $tail $tail] [list [lindex $stages $tail]]]

        set net [dict get $chain head]
        foreach inst $stages {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        [[dict get $chain gate] findITerm A] connect $net

        set rise 0.0
        set previous ""
        set same 0
        for {set i 1} {$i < [llength $stages]} {incr i} {
            set launch [lindex $stages [expr {$i - 1}]]
            set capture [lindex $stages $i]
            set step [expr {$scan_time($capture) - $scan_time($launch)}]
            if {$step > $rise} { set rise $step }
            if {[lindex $scan_path($launch) end] eq [lindex $scan_path($capture) end]} { incr same }
        }
        incr links_same_leaf $same
        incr links_total [expr {[llength $stages] - 1}]
        set before [scan_path_length [dict get $chain flops]]
        set after  [scan_path_length $stages]
        incr length_before $before
        incr length_after $after
        puts [format "scan order: chain %2d, %3d flops, %4.0f to %4.0f um, %3d of %3d links on one leaf, largest rise %.1f ps" \
            [dict get $chain index] [llength $stages] [expr {$before / double($dbu)}] [expr {$after / double($dbu)}] \
            $same [expr {[llength $stages] - 1}] $rise]
    }

    # Buffers left driving no load after the SI pins moved are removed.
    set dead {}
    foreach old $old_nets {
        set driver ""
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0 && $driver ne "" \
                && [string match BUF* [[$driver getMaster] getName]] && [$driver getName] ni $dead} {
            lappend dead [$driver getName]
        }
    }
    foreach name $dead {
        set inst [$block findInst $name]
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
    }
    if {[llength $dead]} { puts "scan order: [llength $dead] buffers left without a load removed" }
}
puts [format "scan order: 32 chains, %d of %d links on one leaf, flop-to-flop length %.0f um as stitched, %.0f um restitched" \
    $links_same_leaf $links_total [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}]]

unset_case_analysis [get_ports test_mode]
