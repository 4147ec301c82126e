# ============================================================================
# cts_balance.tcl  Crossing flops moved to their latency targets
# ============================================================================
# Sourced after the tree with the slow corner loaded, the SDC read and the
# clocks propagated. Every clk_rx to divided-clock pair has the target of
# the specification: the capturing clock 20 to 60 ps ahead of the launching
# one. The divided clocks start about 125 ps after the clk_rx root, behind
# the divider, its root buffer and the clock mux, so their regular trees
# reach every sink too late for that. The divided flops that capture from
# clk_rx are therefore hung from early branches of their own, and the
# delays on leaf nets then bring each group of flops into its window.
# The hook is sourced inside a procedure, so what the procedures below
# share is global.
set block         [ord::get_db_block]
set ::dbu         [$block getDbUnitsPerMicron]
set ::late_limit  [expr {$::env(CTS_CROSSING_LATE) * 1e-12}]
set ::ahead_least 20e-12
set ::ahead_most  60e-12
set region_size   [expr {round($::env(CTS_EARLY_REGION) * $::dbu)}]

proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "cts_balance: [get_full_name $pin] has no clock arrival" }
    return [$path arrival]
}

# The flow's constraints leave test_mode free, so scan_clk reaches every
# register beside its functional clock and is left out here.
proc functional_clock {pin} {
    set clocks [lsearch -all -inline -not [lmap clock [get_property $pin clocks] {get_name $clock}] scan_clk]
    if {[llength $clocks] != 1} { return "" }
    return [lindex $clocks 0]
}

proc odb_iterm {name} {
    set pin [get_pins $name]
    return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
}

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc new_clock_buffer {feed name x y} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFER)] ${name}_buffer]
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# Arrivals are read only after a full timing update
proc refresh {} {
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
}

proc arrivals {names} {
    lmap name $names {clock_arrival [get_pins $name]}
}

# Functional clocks alone, through the clock muxes
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Crossing pairs
# ----------------------------------------------------------------------------
# A pair is a clk_rx register and a divided register with a data path from
# one to the other, both named by their clock pins. Both directions are
# collected from the divided side, whose registers are fewer. A divided
# register on a port keeps its leaf, because the forwarded clocks lead the
# port registers on the regular tree.
array set captured_from {}
array set launching_to  {}
array set rx_partners   {}
array set port_register {}
set ::pairs {}

foreach register [all_registers -cells -clock {clk_div2 clk_div4}] {
    set clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock"]
    if {[llength $clock_pin] != 1 || [functional_clock $clock_pin] ni {clk_div2 clk_div4}} continue
    set divided [get_full_name $clock_pin]
    foreach data [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $data is_register_clock] || [get_property $data lib_pin_name] in {SI SE}} continue
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            if {[get_property $start is_port]} {
                set port_register($divided) 1
            } elseif {[get_property $start is_register_clock] && [functional_clock $start] eq "clk_rx"} {
                set launch [get_full_name $start]
                lappend captured_from($divided) $launch
                lappend rx_partners($launch) capture $divided
                lappend ::pairs [list $launch $divided]
            }
        }
    }
    foreach output [get_pins -of_objects $register -filter "direction == output"] {
        foreach end [get_fanout -from $output -endpoints_only -flat] {
            if {[get_property $end is_port]} {
                set port_register($divided) 1
                continue
            }
            if {[get_property $end lib_pin_name] in {SI SE}} continue
            set end_clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"]
            if {[llength $end_clock] == 1 && [functional_clock $end_clock] eq "clk_rx"} {
                set capture [get_full_name $end_clock]
                lappend launching_to($divided) $capture
                lappend rx_partners($capture) launch $divided
                lappend ::pairs [list $divided $capture]
            }
        }
    }
}
set ::pairs [lsort -unique $::pairs]
puts "cts_balance: [llength $::pairs] crossing pairs, [array size rx_partners] clk_rx and\
    [llength [lsort -unique [concat [array names captured_from] [array names launching_to]]]] divided crossing flops"

proc on_target {} {
    set count 0
    foreach pair $::pairs {
        lassign $pair launch capture
        set ahead [expr {[clock_arrival [get_pins $launch]] - [clock_arrival [get_pins $capture]]}]
        if {$ahead >= $::ahead_least - 1e-13 && $ahead <= $::ahead_most + 1e-13} { incr count }
    }
    return $count
}

refresh
puts "cts_balance: [on_target] of [llength $::pairs] pairs on target on the regular trees"

# ----------------------------------------------------------------------------
# Early branches
# ----------------------------------------------------------------------------
# The divided flops that capture from clk_rx, and launch to it nowhere, are
# grouped by their leaf net. A leaf that holds nothing else is fed from the
# early branch as it is; otherwise the group gets a leaf buffer of its own.
# Groups close together share a region buffer, and each region has a
# buffer beside the clock mux that drives the long wire to it. An SRAM
# written by a moved group is clocked from the same branch, so that the
# 50 ps hold at its data pins is kept.
set early_groups {}
set index 0
foreach clock {clk_div2 clk_div4} {
    set mux [$block findInst u_clkrst.u_[string range $clock 4 end]_mux.u_out]
    if {$mux eq "NULL"} { error "cts_balance: no clock mux for $clock" }
    set root [[$mux findITerm Y] getNet]

    array unset leaves
    array unset leaf_names
    array set leaves {}
    array set leaf_names {}
    foreach name [array names captured_from] {
        if {[info exists launching_to($name)] || [info exists port_register($name)]} continue
        if {[functional_clock [get_pins $name]] ne $clock} continue
        set iterm [odb_iterm $name]
        set net [$iterm getNet]
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        lappend leaves([$net getName]) $iterm
        lappend leaf_names([$net getName]) $name
    }

    # Regions, largest groups first
    set sizes [lmap leaf [array names leaves] {list $leaf [llength $leaves($leaf)]}]
    set order [lmap entry [lsort -integer -decreasing -index 1 $sizes] {lindex $entry 0}]
    set regions {}
    foreach leaf $order {
        lassign [centre $leaves($leaf)] x y
        set placed 0
        for {set r 0} {$r < [llength $regions]} {incr r} {
            lassign [lindex $regions $r] rx ry members
            if {abs($x - $rx) + abs($y - $ry) <= $region_size} {
                lappend members $leaf
                lset regions $r [list $rx $ry $members]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend regions [list $x $y [list $leaf]] }
    }

    lassign [$mux getLocation] mux_x mux_y
    set offset 0
    foreach region $regions {
        lassign $region rx ry members
        incr offset [expr {round(1.5 * $::dbu)}]
        set trunk [new_clock_buffer $root early_${clock}_$index [expr {$mux_x + $offset}] [expr {$mux_y + round(0.54 * $::dbu)}]]
        set feed $trunk
        if {[llength $members] > 1} {
            set all {}
            foreach leaf $members { lappend all {*}$leaves($leaf) }
            lassign [centre $all] cx cy
            set feed [new_clock_buffer $trunk early_${clock}_${index}_region $cx $cy]
        }
        foreach leaf $members {
            set net   [$block findNet $leaf]
            set moved $leaves($leaf)
            set sinks 0
            foreach pin [$net getITerms] {
                if {[$pin isInputSignal]} { incr sinks }
            }
            if {$sinks == [llength $moved]} {
                foreach pin [$net getITerms] {
                    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
                }
                set input [$driver findITerm A]
                $input disconnect
                $input connect $feed
                set group_net $net
            } else {
                lassign [centre $moved] gx gy
                set group_net [new_clock_buffer $feed early_${clock}_${index}_[llength $early_groups] $gx $gy]
                foreach pin $moved {
                    $pin disconnect
                    $pin connect $group_net
                }
            }
            lappend early_groups [list $group_net $leaf_names($leaf) $feed]
        }
        incr index
    }
    puts "cts_balance: $clock, [llength [array names leaves]] leaf groups in [llength $regions] early regions"
}

refresh
puts "cts_balance: [llength $early_groups] early groups, [on_target] of [llength $::pairs] pairs on target"

# ----------------------------------------------------------------------------
# Delay per group
# ----------------------------------------------------------------------------
# A group of flops can only be made later, by buffers on its leaf. Each
# group takes the number of buffers that puts the most of its pairs inside
# the window with 5 ps to spare, then the most inside it, then the fewest
# buffers. The hook is sourced inside a procedure, so the counts are
# global.
set ::crossing_delays 0
set ::delay_step [expr {$::env(CTS_DELAY_STEP) * 1e-12}]

proc delay_pins {names count} {
    for {set i 0} {$i < $count} {incr i} {
        set pins [get_pins $names]
        set index $::crossing_delays
        set iterms [lmap name $names {odb_iterm $name}]
        lassign [centre $iterms] x y
        insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins $pins \
            -buffer_name crossing_delay_$index -net_name crossing_delay_net_$index \
            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        incr ::crossing_delays
    }
}

# terms: {own other own_captures} for each pair of the group, own and other
# being clock arrivals. least and room: earliest and latest delay allowed.
# The crossing skew limit of 80 ps, less 10 ps for the estimate, comes
# before the window.
proc delay_count {terms least room} {
    set best_count 0
    set best_score -1
    for {set count 0} {$count <= 6 && $count * $::delay_step <= $room + 1e-13} {incr count} {
        if {$count * $::delay_step < $least - 1e-13} continue
        set bounded 0
        set inner 0
        set outer 0
        foreach term $terms {
            lassign $term own other own_captures
            set own [expr {$own + $count * $::delay_step}]
            set ahead [expr {$own_captures ? $other - $own : $own - $other}]
            if {abs($ahead) <= $::skew_bound} { incr bounded }
            if {$ahead >= $::ahead_least + 5e-12 && $ahead <= $::ahead_most - 5e-12} { incr inner }
            if {$ahead >= $::ahead_least && $ahead <= $::ahead_most} { incr outer }
        }
        set score [expr {$bounded * 1e8 + $inner * 1e4 + $outer}]
        if {$score > $best_score} {
            set best_score $score
            set best_count $count
        }
    }
    return $best_count
}

# An early group stays within the domain's skew limit of the latest sink of
# its clock on the regular tree, less a margin for the estimate. On global
# routes the clk_div4 tree read 25 ps longer against its early branches than
# at placement, and the clk_div2 tree 8 ps (trials of run 10).
set ::skew_bound 70e-12
array set domain_bound {clk_div2 70e-12 clk_div4 53e-12}
array set regular_latest {}
array set early_pin {}
foreach group $early_groups {
    foreach name [lindex $group 1] { set early_pin($name) 1 }
}
foreach clock {clk_div2 clk_div4} {
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[info exists early_pin($name)] || [functional_clock $pin] ne $clock} continue
        set latest [expr {max($latest, [clock_arrival $pin])}]
    }
    set regular_latest($clock) $latest
    puts [format "cts_balance: %s latest regular sink %.1f ps" $clock [expr {$latest * 1e12}]]
}

set delayed 0
foreach group $early_groups {
    lassign $group group_net names feed
    set terms {}
    foreach name $names {
        set own [clock_arrival [get_pins $name]]
        foreach launch $captured_from($name) {
            lappend terms [list $own [clock_arrival [get_pins $launch]] 1]
        }
    }
    set clock [functional_clock [get_pins [lindex $names 0]]]
    set least [expr {$regular_latest($clock) - $domain_bound($clock) - [tcl::mathfunc::min {*}[arrivals $names]]}]
    set count [delay_count $terms $least 1.0]
    if {$count} {
        delay_pins $names $count
        incr delayed
    }
    set own [arrivals $names]
    puts [format "cts_balance: group %-32s %3d flops at %.1f to %.1f ps, %d pairs, %d delay buffers" [$group_net getName] \
        [llength $names] [expr {[tcl::mathfunc::min {*}$own] * 1e12}] [expr {[tcl::mathfunc::max {*}$own] * 1e12}] \
        [llength $terms] $count]
}
refresh
puts "cts_balance: $delayed early groups delayed, [on_target] of [llength $::pairs] pairs on target"

# SRAMs written by a moved group, which keep the 50 ps hold at their data
# pins. A memory's clock buffer is fed from the net above the leaf of its
# write registers, as on the regular tree. A memory whose write registers
# lie in several groups follows the group that holds most of them.
array set sram_votes {}
foreach group $early_groups {
    lassign $group group_net names feed
    foreach name $names {
        set cell [get_cells -of_objects [get_pins $name]]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            foreach end [get_fanout -from $output -endpoints_only -flat] {
                if {[get_property $end is_port]} continue
                set end_cell [get_cells -of_objects $end]
                if {[string match fakeram* [get_property $end_cell ref_name]]} {
                    lappend sram_votes([get_full_name $end_cell]) [lindex $names 0]
                }
            }
        }
    }
}
set moved_srams 0
foreach sram [lsort [array names sram_votes]] {
    set best ""
    set best_count 0
    foreach first [lsort -unique $sram_votes($sram)] {
        set count [llength [lsearch -all -exact $sram_votes($sram) $first]]
        if {$count > $best_count} {
            set best $first
            set best_count $count
        }
    }
    foreach pin [[[odb_iterm $best] getNet] getITerms] {
        if {[$pin isOutputSignal]} { set leaf_driver [$pin getInst] }
    }
    set above [[$leaf_driver findITerm A] getNet]
    set clock_pin [[$block findInst $sram] findITerm clk]
    foreach pin [[$clock_pin getNet] getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $above
    incr moved_srams
    puts "cts_balance: $sram clocked from [$above getName] ($best_count of [llength $sram_votes($sram)] write pins)"
}
refresh
puts "cts_balance: $moved_srams SRAMs moved with their write registers"

# ----------------------------------------------------------------------------
# Delay per clk_rx leaf
# ----------------------------------------------------------------------------
# The clk_rx crossing flops of one leaf net move together, and none beyond
# the late limit.
array set rx_leaves {}
foreach name [array names rx_partners] {
    lappend rx_leaves([[[odb_iterm $name] getNet] getName]) $name
}
set moved 0
foreach leaf [lsort [array names rx_leaves]] {
    set names $rx_leaves($leaf)
    set terms {}
    foreach name $names {
        set own [clock_arrival [get_pins $name]]
        foreach {role partner} $rx_partners($name) {
            lappend terms [list $own [clock_arrival [get_pins $partner]] [expr {$role eq "launch"}]]
        }
    }
    set room [expr {$::late_limit - [tcl::mathfunc::max {*}[arrivals $names]]}]
    set count [delay_count $terms 0.0 $room]
    if {$count} {
        delay_pins $names $count
        incr moved [llength $names]
    }
}
refresh

set own [arrivals [array names rx_partners]]
puts [format "cts_balance: %d delay buffers, %d clk_rx crossing flops moved, now %.1f to %.1f ps, limit %.0f ps" \
    $::crossing_delays $moved [expr {[tcl::mathfunc::min {*}$own] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$own] * 1e12}] [expr {$::late_limit * 1e12}]]
puts "cts_balance: [on_target] of [llength $::pairs] pairs on target, placement parasitics"

unset_case_analysis [get_ports test_mode]
