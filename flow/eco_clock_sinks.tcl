# ============================================================================
# eco_clock_sinks.tcl  Far clock sinks moved to a nearer leaf
# ============================================================================
# Sourced by eco.tcl in its first session, with the timer up to date.
# The tree builder can leave a register on a leaf net whose buffer lies
# well beyond the 50 um cluster diameter of CTS_ARGS. In run 20 a capture
# read-bank flop sat 77 um (Manhattan) from its leaf buffer, and its clock
# pin read 65.7 ps of transition at TT against the 60 ps limit, while sinks
# at 50 to 55 um passed. A sink beyond 60 um moves to the leaf net of its
# own clock whose buffer is nearest, among those whose arrival lies within
# 5 ps of its present leaf's and whose buffer lies within 60 um, so that
# its skew stays. Leaves below the crossing balance's early branches and
# leaf delays take no moved sink, because a load added there moves the
# crossing flops that they were set for (run 20: a read-bank flop hung on
# an early clk_div2 leaf made a capture write-data path miss hold in shift
# by 0.8 ps). Where no such leaf exists, a buffer of the leaf's own kind,
# halfway between the leaf buffer and the sink, drives the sink alone and
# is fed from the net that feeds the leaf buffer, so that the sink stays
# one buffer below that net as before. A repeater fed from the leaf net
# itself put a second buffer in the sink's path: in run 20 it clocked the
# read-bank flop 31 ps after every other clk_div2 sink and the clock
# report read 90.8 ps of clk_div2 skew at SS against 80.
set sink_block [ord::get_db_block]
set sink_dbu   [$sink_block getDbUnitsPerMicron]
set sink_reach [expr {60 * $sink_dbu}]

# Leaf nets with their buffer, feeding net, clock and arrival
unset -nocomplain leaf_clock leaf_arrival leaf_place leaf_master leaf_feed leaf_candidate
set leaf_nets {}
foreach net [$sink_block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} continue
    set feed [$input getNet]
    set above ""
    if {$feed ne "NULL"} {
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} { set above [[$iterm getInst] getName] }
        }
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks] != 1} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set leaf_clock($net) [lindex $clocks 0]
    set leaf_arrival($net) [expr {[$path arrival] * 1e12}]
    set leaf_place($net) [[$driver getInst] getLocation]
    set leaf_master($net) [[[$driver getInst] getMaster] getName]
    set leaf_feed($net) $feed
    set leaf_candidate($net) [expr {!([string match early_* $above] || [string match crossing_delay* $above])}]
    lappend leaf_nets $net
}

# Sinks beyond the reach of their leaf buffer
set moved_sinks 0
foreach net $leaf_nets {
    lassign $leaf_place($net) driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $sink_reach} continue

        set best ""
        foreach other $leaf_nets {
            if {$other eq $net || !$leaf_candidate($other) || $leaf_clock($other) ne $leaf_clock($net)} continue
            if {abs($leaf_arrival($other) - $leaf_arrival($net)) > 5.0} continue
            lassign $leaf_place($other) other_x other_y
            set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$other_distance > $sink_reach} continue
            if {$best eq "" || $other_distance < $best_distance} {
                set best $other
                set best_distance $other_distance
            }
        }
        set name [[$iterm getInst] getName]
        if {$best eq ""} {
            set master $leaf_master($net)
            set repeater_x [expr {($x + $driver_x) / 2.0 / $sink_dbu}]
            set repeater_y [expr {($y + $driver_y) / 2.0 / $sink_dbu}]
            set feed $leaf_feed($net)
            if {$feed eq "NULL"} {
                error "eco: $name is [expr {$distance / double($sink_dbu)}] um from the buffer of [$net getName], which has no feeding net"
            }
            $iterm disconnect
            $iterm connect $feed
            set sink_pin [get_pins $name/[[$iterm getMTerm] getName]]
            insert_buffer -buffer_cell $master -load_pins $sink_pin -buffer_name eco_clock_repeater_$moved_sinks \
                -net_name eco_clock_net_$moved_sinks -location [list $repeater_x $repeater_y]
            [$iterm getNet] setSigType CLOCK
            incr moved_sinks
            puts [format "eco: %s on %s, %.1f um from its buffer, driven by eco_clock_repeater_%d (%s) at (%.1f, %.1f) from %s" \
                $name [$net getName] [expr {$distance / double($sink_dbu)}] [expr {$moved_sinks - 1}] $master \
                $repeater_x $repeater_y [$feed getName]]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved_sinks
        puts [format "eco: %s moved from %s (%.1f um, %.1f ps) to %s (%.1f um, %.1f ps)" $name \
            [$net getName] [expr {$distance / double($sink_dbu)}] $leaf_arrival($net) \
            [$best getName] [expr {$best_distance / double($sink_dbu)}] $leaf_arrival($best)]
    }
}
puts "eco: $moved_sinks far clock sinks moved or given a repeater"
