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
set ::max_skew    80e-12
set ::ahead_least 20e-12
set ::ahead_most  60e-12
set region_size   [expr {round($::env(CTS_EARLY_REGION) * $::dbu)}]

proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "cts_balance: [get_full_name $pin] has no clock arrival" }
    return [$path arrival]
}

# Estimate against extraction
# The placement estimate reads clock arrivals later than the routed
# extraction, by an amount that depends on the branch. The medians over
# the crossing flops of run 10 at SS are taken off, so that limits and
# windows below hold for the routed design (ps): clk_rx 25 (19 to 31),
# clk_div2 early 14 (10 to 24) and regular 30 (20 to 37), clk_div4 early
# 29 (26 to 30) and regular 40 (32 to 48).
array set ::estimate_offset {
    clk_rx           25e-12
    clk_div2,early   14e-12
    clk_div2,regular 30e-12
    clk_div4,early   29e-12
    clk_div4,regular 40e-12
}
array set ::early_pin {}

proc routed_arrival {pin {clock ""}} {
    if {$clock eq ""} { set clock [functional_clock $pin] }
    if {$clock ne "clk_rx"} {
        set clock $clock,[expr {[info exists ::early_pin([get_full_name $pin])] ? "early" : "regular"}]
    }
    return [expr {[clock_arrival $pin] - $::estimate_offset($clock)}]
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

proc new_clock_buffer {feed name x y {master ""}} {
    if {$master eq ""} { set master $::env(CTS_BUFFER) }
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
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
    lmap name $names {routed_arrival [get_pins $name]}
}

# Functional clocks alone, through the clock muxes
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Crossing pairs
# ----------------------------------------------------------------------------
# A pair is a clk_rx register and a divided register with a data path from
# one to the other, both named by their clock pins. Both directions are
# collected from the divided side, whose registers are fewer. A divided
# register on a port keeps its leaf, except the fr_ output registers, which
# move with fr_clk (see the forwarded clock below).
array set captured_from {}
array set launching_to  {}
array set rx_partners   {}
array set port_register {}
array set fr_register   {}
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
                if {[string match fr_* [get_full_name $end]]} {
                    set fr_register($divided) 1
                } else {
                    set port_register($divided) 1
                }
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
        set ahead [expr {[routed_arrival [get_pins $launch]] - [routed_arrival [get_pins $capture]]}]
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
# 50 ps hold at its data pins is kept. The divided trees start about
# 100 ps behind the clk_rx root, so their buffers are SLVT, early branches
# and regular trees alike. A larger buffer at the mux made the mux itself
# slower.
#
# Array names come in hash order, which follows the order in which the
# timer returned the registers, so every loop below that builds or delays
# takes them sorted.
set ::early_buffer BUFx12_ASAP7_75t_SL
set ::trunk_buffer BUFx12_ASAP7_75t_SL

set swapped 0
foreach clock {clk_div2 clk_div4} {
    set mux [$block findInst u_clkrst.u_[string range $clock 4 end]_mux.u_out]
    set queue [list [[$mux findITerm Y] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF*_ASAP7_75t_L $master]} continue
            $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
            incr swapped
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}
puts "cts_balance: $swapped buffers of the divided trees in SLVT"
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
    foreach name [lsort [array names captured_from]] {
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

    # Regions, largest groups first, then by leaf name
    set sizes [lmap leaf [lsort [array names leaves]] {list $leaf [llength $leaves($leaf)]}]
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
        set trunk [new_clock_buffer $root early_${clock}_$index [expr {$mux_x + $offset}] [expr {$mux_y + round(0.54 * $::dbu)}] \
            $::trunk_buffer]
        set feed $trunk
        if {[llength $members] > 1} {
            set all {}
            foreach leaf $members { lappend all {*}$leaves($leaf) }
            lassign [centre $all] cx cy
            set feed [new_clock_buffer $trunk early_${clock}_${index}_region $cx $cy $::early_buffer]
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
                $driver swapMaster [[ord::get_db] findMaster $::early_buffer]
                set group_net $net
            } else {
                lassign [centre $moved] gx gy
                set group_net [new_clock_buffer $feed early_${clock}_${index}_[llength $early_groups] $gx $gy $::early_buffer]
                foreach pin $moved {
                    $pin disconnect
                    $pin connect $group_net
                }
            }
            lappend early_groups [list $group_net $leaf_names($leaf) $feed]
            foreach name $leaf_names($leaf) { set ::early_pin($name) 1 }
        }
        incr index
    }
    puts "cts_balance: $clock, [llength [array names leaves]] leaf groups in [llength $regions] early regions"
}

# ----------------------------------------------------------------------------
# Forwarded clock to the framer
# ----------------------------------------------------------------------------
# The fr_ output registers now hang from early branches, so fr_clk has to
# lead them for the framer's hold. Its port buffer is fed by a trunk of its
# own from beside the clk_div4 mux, with a repeater halfway along the wire.
set fr_net [[$block findBTerm fr_clk] getNet]
set port_buffer ""
foreach iterm [$fr_net getITerms] {
    if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
}
if {$port_buffer eq ""} { error "cts_balance: fr_clk has no port buffer" }
set port_input [$port_buffer findITerm A]
set old_net [$port_input getNet]
set old_driver ""
foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} { set old_driver [$iterm getInst] }
}

set mux [$block findInst u_clkrst.u_div4_mux.u_out]
lassign [$mux getLocation] mux_x mux_y
lassign [$port_buffer getLocation] port_x port_y
set trunk [new_clock_buffer [[$mux findITerm Y] getNet] early_fr_clk \
    [expr {$mux_x - round(1.5 * $::dbu)}] [expr {$mux_y + round(0.54 * $::dbu)}] $::trunk_buffer]
set repeater [new_clock_buffer $trunk early_fr_clk_repeater \
    [expr {($mux_x + $port_x) / 2}] [expr {($mux_y + $port_y) / 2}] $::early_buffer]
$port_input disconnect
$port_input connect $repeater

# The branch that fed fr_clk before is left without a load
set loads 0
foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
}
if {!$loads && $old_driver ne ""} {
    odb::dbInst_destroy $old_driver
    odb::dbNet_destroy $old_net
}
set ::fr_clock_pin [get_pins [$port_buffer getName]/Y]
set ::early_pin([$port_buffer getName]/Y) 1

refresh
puts [format "cts_balance: fr_clk from its own trunk, %.1f ps at the port buffer" \
    [expr {[routed_arrival $::fr_clock_pin clk_div4] * 1e12}]]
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
    set names [lsort $names]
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
# its clock on the regular tree. The limits are taken on the arrivals
# predicted for the routed design, less 10 ps for the spread of the
# estimate's offsets.
set ::skew_bound   [expr {$::max_skew - 10e-12}]
set ::domain_bound [expr {$::max_skew - 10e-12}]

# The fr_ registers lead fr_clk by 40 ps at most. In run 10 they led it by
# 45 ps at FF, and the framer's hold had 13 ps to spare.
set ::fr_lead 40e-12
array set regular_latest {}
foreach clock {clk_div2 clk_div4} {
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[info exists ::early_pin($name)] || [functional_clock $pin] ne $clock} continue
        set latest [expr {max($latest, [routed_arrival $pin $clock])}]
    }
    set regular_latest($clock) $latest
    puts [format "cts_balance: %s latest regular sink %.1f ps" $clock [expr {$latest * 1e12}]]
}

set delayed 0
foreach group $early_groups {
    lassign $group group_net names feed
    set terms {}
    foreach name $names {
        set own [routed_arrival [get_pins $name]]
        foreach launch $captured_from($name) {
            lappend terms [list $own [routed_arrival [get_pins $launch]] 1]
        }
    }
    set clock [functional_clock [get_pins [lindex $names 0]]]
    set floor [expr {$regular_latest($clock) - $::domain_bound}]
    foreach name $names {
        if {[info exists fr_register($name)]} {
            set floor [expr {max($floor, [routed_arrival $::fr_clock_pin clk_div4] - $::fr_lead)}]
        }
    }
    set least [expr {$floor - [tcl::mathfunc::min {*}[arrivals $names]]}]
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
# Delay per divided launch flop
# ----------------------------------------------------------------------------
# A divided flop that launches to clk_rx takes its own number of leaf
# buffers, up to the latest regular sink of its clock, so that the domain
# skew does not grow.
array set subgroups {}
foreach name [lsort [array names launching_to]] {
    if {[info exists ::early_pin($name)]} continue
    set clock [functional_clock [get_pins $name]]
    set own [routed_arrival [get_pins $name]]
    set terms {}
    foreach capture $launching_to($name) {
        lappend terms [list $own [routed_arrival [get_pins $capture]] 0]
    }
    set count [delay_count $terms 0.0 [expr {$regular_latest($clock) - $own}]]
    if {$count} {
        lappend subgroups([[[odb_iterm $name] getNet] getName],$count) $name
    }
}
foreach key [lsort [array names subgroups]] {
    delay_pins $subgroups($key) [lindex [split $key ,] end]
}
refresh
puts "cts_balance: [array size subgroups] divided launch flop groups delayed, [on_target] of [llength $::pairs] pairs on target"

# ----------------------------------------------------------------------------
# Delay per clk_rx flop
# ----------------------------------------------------------------------------
# Each clk_rx crossing flop takes its own number of leaf buffers, none
# beyond the late limit or the skew limit above the earliest clk_rx sink.
# The flops of one leaf net with the same number share the buffers. A
# buffer that drives few flops is faster than one step, so a second round
# adds a buffer where the first fell short. The divider flops on the
# clk_rx root and the clock gates are no sinks.
#
# In run 10 the clk_rx skew grew by 6 ps from this estimate to the routed
# design, the latest sinks being read less late than the earliest, so the
# clk_rx crossing flops keep 14 ps below the skew limit.
set rx_skew_bound [expr {$::max_skew - 14e-12}]

proc rx_sinks {dividers} {
    set found {}
    foreach pin [all_registers -clock clk_rx -clock_pins] {
        if {[get_full_name $pin] in $dividers || [functional_clock $pin] ne "clk_rx"} continue
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend found $pin
    }
    return $found
}

set dividers {}
foreach clock {clk_div2 clk_div4} {
    foreach source [get_property [get_clocks $clock] sources] {
        foreach start [get_fanin -to $source -startpoints_only -flat] {
            lappend dividers [get_full_name $start]
        }
    }
}
set earliest [tcl::mathfunc::min {*}[lmap pin [rx_sinks $dividers] {routed_arrival $pin clk_rx}]]
set rx_limit [expr {min($::late_limit, $earliest + $rx_skew_bound)}]
puts [format "cts_balance: earliest clk_rx sink %.1f ps, crossing flops up to %.1f ps" [expr {$earliest * 1e12}] [expr {$rx_limit * 1e12}]]

set moved 0
foreach round {1 2} {
    array unset subgroups
    array set subgroups {}
    foreach name [lsort [array names rx_partners]] {
        set own [routed_arrival [get_pins $name]]
        set terms {}
        foreach {role partner} $rx_partners($name) {
            lappend terms [list $own [routed_arrival [get_pins $partner]] [expr {$role eq "launch"}]]
        }
        set count [delay_count $terms 0.0 [expr {$rx_limit - $own}]]
        if {$count} {
            lappend subgroups([[[odb_iterm $name] getNet] getName],$count) $name
        }
    }
    foreach key [lsort [array names subgroups]] {
        delay_pins $subgroups($key) [lindex [split $key ,] end]
        incr moved [llength $subgroups($key)]
    }
    refresh
    puts "cts_balance: round $round, [array size subgroups] clk_rx flop groups delayed, [on_target] of [llength $::pairs] pairs on target"
}

# A leaf that lost flops to the delays drives the rest of them earlier.
# Leaves whose sinks all fell below the skew limit under the latest
# crossing flop take one buffer.
foreach round {1 2} {
    array unset arrival
    array unset leaf_sinks
    array set leaf_sinks {}
    foreach pin [rx_sinks $dividers] {
        set name [get_full_name $pin]
        set arrival($name) [routed_arrival $pin clk_rx]
        lappend leaf_sinks([[[odb_iterm $name] getNet] getName]) $name
    }
    set latest [tcl::mathfunc::max {*}[lmap name [array names arrival] {set arrival($name)}]]
    set raised 0
    foreach leaf [lsort [array names leaf_sinks]] {
        set names $leaf_sinks($leaf)
        if {[tcl::mathfunc::max {*}[lmap name $names {set arrival($name)}]] >= $latest - $rx_skew_bound} continue
        delay_pins $names 1
        incr raised
    }
    refresh
    set values [lmap pin [rx_sinks $dividers] {routed_arrival $pin clk_rx}]
    puts [format "cts_balance: %d early clk_rx leaves delayed, clk_rx sinks %.1f to %.1f ps" $raised \
        [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
    if {!$raised} break
}

set own [arrivals [array names rx_partners]]
puts [format "cts_balance: %d delay buffers, %d clk_rx crossing flop moves, now %.1f to %.1f ps, limit %.0f ps" \
    $::crossing_delays $moved [expr {[tcl::mathfunc::min {*}$own] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$own] * 1e12}] [expr {$rx_limit * 1e12}]]
puts "cts_balance: [on_target] of [llength $::pairs] pairs on target, as predicted for the routed design"

unset_case_analysis [get_ports test_mode]
