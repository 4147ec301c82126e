# ============================================================================
# cts_sram.tcl  SRAM clock pins hung ahead of their input registers
# ============================================================================
# Sourced by the tree hook after the crossing balance, with the slow corner
# loaded and the SDC read. The SRAMs need 50 ps of hold at every pin, and
# their input registers sit beside them on the same clock. Hung on the
# nearest leaf before the balance, an SRAM was clocked after the registers
# that the balance had moved to early branches (capture bank 3 of release
# 1.1: 42 ps after them at FF), and nearly every input pin took a hold
# buffer.
#
# Each SRAM's feed is now chosen by timing among the tree nets above the
# leaves of its input registers, so that its clock pin leads the earliest
# of those registers by sram_lead where the tree allows it.
set block [ord::get_db_block]

# Lead over the earliest input register (ps, slow corner, estimated)
set sram_lead 25.0

proc sram_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "cts_sram: [get_full_name $pin] has no clock arrival" }
    return [expr {[$path arrival] * 1e12}]
}

proc sram_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Functional clocks alone, through the clock muxes
set_case_analysis 0 [get_ports test_mode]
sta::worst_slack_cmd max

set srams {}
set domain_feeds [dict create]
foreach entry $::sram_pins {
    lassign $entry iterm root_name
    set inst [$iterm getInst]
    set root [$block findNet $root_name]
    if {$root eq "NULL"} { error "cts_sram: clock net $root_name is gone" }
    set ungated {}
    foreach tree_entry [tree_nets $root] { lappend ungated [[lindex $tree_entry 0] getName] }

    # Earliest register that drives an input pin of the SRAM
    set earliest ""
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} continue
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {![get_property $start is_register_clock]} continue
            set sram_time [sram_arrival $start]
            if {$earliest eq "" || $sram_time < [lindex $earliest 0]} { set earliest [list $sram_time $start] }
        }
    }
    if {$earliest eq ""} { error "cts_sram: no register drives [$inst getName]" }
    lassign $earliest launch start

    # Feeds from the leaf's parent up to the first tree buffer, ungated nets
    # only. The clock mux is a weak AO22, and every pin on its net delays
    # the whole tree.
    set feeds {}
    set net [[[sta::sta_to_db_inst [get_cells -of_objects $start]] findITerm [get_property $start lib_pin_name]] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [sram_driver $net]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
        set feed_driver [sram_driver $net]
        if {[$net getName] in $ungated && $feed_driver ne "" && [string match BUF* [[$feed_driver getMaster] getName]]} {
            lappend feeds $net
        }
    }
    if {![llength $feeds]} { error "cts_sram: no ungated tree net above [get_full_name $start]" }

    set buffer [sram_driver [$iterm getNet]]
    set original [[$buffer findITerm A] getNet]
    lappend srams [dict create iterm $iterm launch $launch target [expr {$launch - $sram_lead}] \
        feeds [concat [list $original] $feeds] buffer $buffer root $root_name]
    foreach net $feeds { dict lappend domain_feeds $root_name $net }
}

# An SRAM may also take the feeds found for the others of its clock, such
# as the early branch of the capture bank beside it.
set next {}
foreach sram $srams {
    set feeds [dict get $sram feeds]
    foreach net [dict get $domain_feeds [dict get $sram root]] {
        if {$net ni $feeds} { lappend feeds $net }
    }
    lappend next [dict replace $sram feeds $feeds]
}
set srams $next

# ----------------------------------------------------------------------------
# Feed
# ----------------------------------------------------------------------------
# The SRAM's own buffer stays beside its clock pin, whose 25 fF would make
# a long wire there slow. A feed further up the tree saves buffer stages,
# but its wire to the SRAM would load the feed and delay every sink below
# it, the crossing flops of the early branches too. So for every feed but
# the first a feed buffer stands beside the feed's driver and drives the
# wire to the SRAM's buffer, and the feed gets one pin. The SRAMs are taken
# one at a time, and every feed is timed. The latest feed that meets the
# target is kept, or else the earliest. Feed 0 is the one the SRAM was hung
# on first, without a feed buffer.
set dbu [$block getDbUnitsPerMicron]
set next {}
foreach sram $srams {
    set iterm [dict get $sram iterm]
    set name [string map {. _} [[$iterm getInst] getName]]
    set sram_input [[dict get $sram buffer] findITerm A]
    set feed_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFER)] ${name}_feed_buffer]
    set feed_net [odb::dbNet_create $block ${name}_feed]
    $feed_net setSigType CLOCK
    [$feed_buffer findITerm Y] connect $feed_net
    $feed_buffer setPlacementStatus PLACED
    set feed_input [$feed_buffer findITerm A]

    set arrivals {}
    set feeds [dict get $sram feeds]
    for {set level 0} {$level < [llength $feeds]} {incr level} {
        set feed [lindex $feeds $level]
        $sram_input disconnect
        if {[$feed_input getNet] ne "NULL"} { $feed_input disconnect }
        if {$level == 0} {
            $sram_input connect $feed
        } else {
            $feed_input connect $feed
            $sram_input connect $feed_net
            lassign [[sram_driver $feed] getLocation] x y
            $feed_buffer setLocation [expr {$x + round(1.0 * $dbu)}] [expr {$y - round(0.27 * $dbu)}]
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        lappend arrivals [sram_arrival [get_pins [[$iterm getInst] getName]/clk]]
    }
    set best [lsearch -exact $arrivals [tcl::mathfunc::min {*}$arrivals]]
    set met [lmap value $arrivals {expr {$value <= [dict get $sram target] ? $value : -1}}]
    if {[tcl::mathfunc::max {*}$met] >= 0} { set best [lsearch -exact $met [tcl::mathfunc::max {*}$met]] }

    $sram_input disconnect
    if {[$feed_input getNet] ne "NULL"} { $feed_input disconnect }
    if {$best == 0} {
        $sram_input connect [lindex $feeds 0]
        odb::dbInst_destroy $feed_buffer
        odb::dbNet_destroy $feed_net
    } else {
        set feed [lindex $feeds $best]
        $feed_input connect $feed
        $sram_input connect $feed_net
        lassign [[sram_driver $feed] getLocation] x y
        $feed_buffer setLocation [expr {$x + round(1.0 * $dbu)}] [expr {$y - round(0.27 * $dbu)}]
    }
    dict set sram level $best
    dict set sram arrivals $arrivals
    lappend next $sram
}
set srams $next

estimate_parasitics -placement
sta::worst_slack_cmd max

foreach sram $srams {
    set iterm [dict get $sram iterm]
    set feed [lindex [dict get $sram feeds] [dict get $sram level]]
    set sram_time [sram_arrival [get_pins [[$iterm getInst] getName]/clk]]
    puts [format "cts_sram: %-32s clock %.1f ps, earliest input register %.1f ps, fed from %s (feed %d, feeds %s ps)" \
        [[$iterm getInst] getName] $sram_time [dict get $sram launch] [$feed getName] [dict get $sram level] \
        [join [lmap value [dict get $sram arrivals] {format %.1f $value}] " "]]
}

unset_case_analysis [get_ports test_mode]
