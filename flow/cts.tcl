# ============================================================================
# cts.tcl  Clock tree hook, before and after the tree
# ============================================================================
# The flow sources this file twice. The list of pins taken off the trees in
# the first pass marks the second.
set block [ord::get_db_block]

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern {DFF* SDF* ASYNC_DFF* DHL* DLL* ICG*} {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# {net depth} for every net of the tree below root, through its buffers
proc tree_nets {root} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        lappend found $entry
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "cts: [$net getName] has no driver"
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { return 1 }
    }
    return 0
}

proc driver_distance {net iterm} {
    lassign [[$iterm getInst] getLocation] x y
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lassign [[$pin getInst] getLocation] driver_x driver_y
            return [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        }
    }
    return 1e12
}

proc nearest_net {nets iterm} {
    set best ""
    foreach net $nets {
        set distance [driver_distance $net $iterm]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# A new tree buffer from feed to the pin, at x y (dbu)
proc branch {feed iterm x y} {
    set block  [ord::get_db_block]
    set name   [string map {. _} [[$iterm getInst] getName]]_clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFER)] ${name}_buffer]
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

if {![info exists ::tree_pins]} {
    # ------------------------------------------------------------------------
    # Before the tree
    # ------------------------------------------------------------------------
    # The tree builder puts SRAMs on a macro tree of their own, clocked well
    # ahead of their registers, and balances the forwarded-clock buffers as
    # sinks. Their pins are taken off and hung back after the tree.
    set ::tree_pins {}
    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend taken ram [$inst findITerm clk] }
    }

    # The flow has replaced the RTL's forwarding buffers by its port buffers.
    foreach port {fr_clk fe_clk} {
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend taken forward [[$iterm getInst] findITerm A] }
        }
    }

    # ------------------------------------------------------------------------
    # Divider at the root
    # ------------------------------------------------------------------------
    # Placement leaves the divider flops among their data loads, two wire
    # buffers away from the root buffers, and the tree builder would clock
    # them from a clk_rx leaf. That puts the whole clk_rx tree into both
    # divided clocks. The flops are moved beside the root buffers, the wire
    # buffers removed, and the flops are clocked from the clk_rx root after
    # the tree.
    set wire_buffers {}
    set dividers {}
    foreach root [$block getInsts] {
        if {![string match *u_clkrst.u_div?_root.u_buf [$root getName]]} continue
        set driver [driver_of [[$root findITerm A] getNet]]
        set anchor $driver
        while {![is_register $driver]} {
            set master [[$driver getMaster] getName]
            if {[string match BUF* $master]} {
                lappend wire_buffers [$driver getName]
            } elseif {![string match INV* $master]} {
                error "cts: [$driver getName] ($master) between a divider and [$root getName]"
            }
            set driver [driver_of [[$driver findITerm A] getNet]]
        }
        lassign [$anchor getLocation] x y
        $driver setLocation [expr {$x - [[$driver getMaster] getWidth]}] $y
        $driver setPlacementStatus PLACED
        lappend dividers $driver $anchor
        lappend taken divider [$driver findITerm CLK]
    }
    if {[llength $wire_buffers]} { remove_buffers {*}$wire_buffers }
    puts "cts: dividers moved to the root, [llength $wire_buffers] wire buffers removed"

    # The divider outputs also feed the lane phase logic and a scan chain far
    # from the root. Those loads get a buffer of their own, so the divider
    # drives only its root inverter.
    set index 0
    foreach {divider anchor} $dividers {
        set output [get_pins -of_objects [get_cells [$divider getName]] -filter "direction == output"]
        set far {}
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            if {[get_full_name [get_cells -of_objects $load]] ne [$anchor getName]} { lappend far $load }
        }
        if {![llength $far]} continue
        lassign [$divider getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $far \
            -buffer_name divider_phase_buffer_$index -net_name divider_phase_$index \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 0.27}]]
        incr index
    }

    # ------------------------------------------------------------------------
    # Clock gates
    # ------------------------------------------------------------------------
    # The tree builder starts each gated tree at the gate's output, wherever
    # placement left the gate. An ICGx1 far from its flops drove the long
    # wire to its tree's root and put 150 ps into the capture staging
    # flops, so each gate moves to the middle of its flops and is upsized.
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set x 0
        set y 0
        set count 0
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
            incr count
        }
        if {!$count} { error "cts: clock gate [$gate getName] drives no flop" }
        $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
        $gate setPlacementStatus PLACED
        replace_cell [$gate getName] ICGx4_ASAP7_75t_L
        puts "cts: clock gate [$gate getName] moved to the middle of its $count flops"
    }

    # Divider path in SLVT
    # Every divided sink is reached through the divider flop, its inverter,
    # the root buffer and the clock mux, about 125 ps after the clk_rx mux
    # at SS in LVT. The four cells of both divided clocks are taken in
    # SLVT, so that the divided capture flops of the crossings can lead
    # their clk_rx launch flops (cts_balance.tcl).
    foreach {divider anchor} $dividers {
        replace_cell [$divider getName] SDFHx4_ASAP7_75t_SL
        replace_cell [$anchor getName] INVx5_ASAP7_75t_SL
    }
    foreach name {u_clkrst.u_div2_root.u_buf u_clkrst.u_div4_root.u_buf} {
        replace_cell $name BUFx4f_ASAP7_75t_SL
    }
    foreach name {u_clkrst.u_div2_mux.u_out u_clkrst.u_div4_mux.u_out} {
        replace_cell $name AO22x2_ASAP7_75t_SL
    }

    detailed_placement

    # The tree builder moves the driver of each clock net to the middle of
    # its sinks. The clock muxes and root buffers are held at the root.
    set held {}
    foreach inst [$block getInsts] {
        foreach pattern {*u_clkrst.u_*_mux.* *u_clkrst.u_div?_root.u_buf} {
            if {[string match $pattern [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
                $inst setPlacementStatus FIRM
                lappend held [$inst getName]
            }
        }
    }
    set ::held_at_root $held
    puts "cts: [llength $held] root cells held in place"

    foreach {kind iterm} $taken {
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "cts: [[$iterm getInst] getName] has no clock net" }
        lappend ::tree_pins [list $kind $iterm [$net getName]]
        $iterm disconnect
    }
    if {[llength $::tree_pins] != 13} {
        error "cts: took [llength $::tree_pins] pins off the trees, expected 9 SRAMs, 2 forwarded clocks and 2 dividers"
    }
    puts "cts: [llength $::tree_pins] pins taken off the trees"

    # Clock wires on M5
    set_wire_rc -clock -layer M5

} else {
    # ------------------------------------------------------------------------
    # Divider and forwarded-clock pins
    # ------------------------------------------------------------------------
    # The dividers go back on the clk_rx root net. fr_clk and fe_clk join
    # the nearest net of the first two levels below the root buffer, so the
    # ports lead the fr_ and fe_ registers. An SRAM gets a tree buffer beside
    # its clock pin, fed for now from the net above the nearest leaf of its
    # clock. Its feed is chosen once the crossing balance has moved its
    # input registers (cts_sram.tcl).
    set ::sram_pins {}
    foreach entry $::tree_pins {
        lassign $entry kind iterm root_name
        set root [$block findNet $root_name]
        if {$root eq "NULL"} { error "cts: clock net $root_name is gone" }
        if {$kind eq "divider"} {
            $iterm connect $root
            puts "cts: [[$iterm getInst] getName] on $root_name"
            continue
        }
        set candidates {}
        foreach tree_entry [tree_nets $root] {
            lassign $tree_entry net depth
            if {$kind eq "ram" && [drives_registers $net]} { lappend candidates $net }
            if {$kind eq "forward" && $depth >= 1 && $depth <= 2} { lappend candidates $net }
        }
        if {![llength $candidates]} { error "cts: no $kind net below $root_name" }
        set net [nearest_net $candidates $iterm]

        # A forwarded clock gets a tree buffer beside the driver of its
        # branch, which keeps the wire to the port off the trunk.
        if {$kind eq "ram"} {
            set box [$iterm getBBox]
            set net [branch [[[driver_of $net] findITerm A] getNet] $iterm [$box xMin] [$box yMin]]
            lappend ::sram_pins [list $iterm $root_name]
        } else {
            lassign [[driver_of $net] getLocation] x y
            set net [branch $net $iterm $x [expr {$y - 270}]]
        }
        $iterm connect $net
        puts [format "cts: %-40s on %s" [[$iterm getInst] getName] [$net getName]]
    }
    unset ::tree_pins

    foreach name $::held_at_root {
        [$block findInst $name] setPlacementStatus PLACED
    }

    # ------------------------------------------------------------------------
    # Trunks
    # ------------------------------------------------------------------------
    # The clock muxes are AO22x2 cells, too weak for the wire from the root
    # to the middle of the die. The first tree buffers are moved beside them
    # and drive that wire instead.
    set dbu [$block getDbUnitsPerMicron]
    foreach name {u_clkrst.u_rx_mux.u_out u_clkrst.u_div2_mux.u_out u_clkrst.u_div4_mux.u_out} {
        set mux [$block findInst $name]
        lassign [$mux getLocation] x y
        set offset 0
        foreach load [[[$mux findITerm Y] getNet] getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            incr offset [expr {round(1.0 * $dbu)}]
            $inst setLocation [expr {$x + $offset}] [expr {$y - round(0.27 * $dbu)}]
            puts "cts: [$inst getName] moved beside $name"
        }
    }
    detailed_placement

    global_connect

    # ------------------------------------------------------------------------
    # Constraints with the tree built
    # ------------------------------------------------------------------------
    # The port budgets follow the registers' mean clock arrival, so the SDC
    # is read again now that the tree exists.
    set ::clock_tree_built 1
    source $::env(RXDSP_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # ------------------------------------------------------------------------
    # Crossing flops
    # ------------------------------------------------------------------------
    source [file join [file dirname [info script]] cts_balance.tcl]

    # ------------------------------------------------------------------------
    # SRAM clock pins, scan clock and scan order
    # ------------------------------------------------------------------------
    # Each reads the balanced tree's arrivals.
    source [file join [file dirname [info script]] cts_sram.tcl]
    source [file join [file dirname [info script]] cts_scan_clock.tcl]
    detailed_placement
    estimate_parasitics -placement
    source [file join [file dirname [info script]] scan_order.tcl]
    estimate_parasitics -placement

    puts "cts: before repair"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # ------------------------------------------------------------------------
    # Slew and capacitance
    # ------------------------------------------------------------------------
    # The dividers left their scan enable and data nets behind when they
    # moved to the root, and those long nets exceed the slew limit.
    repair_design_helper

    # ------------------------------------------------------------------------
    # Setup repair
    # ------------------------------------------------------------------------
    # Hold is repaired in a session of its own with the fast corner alone
    # (flow/hold.tcl).
    repair_timing_helper -setup -max_buffer_percent 30

    detailed_placement
    check_placement -verbose
    global_connect
    estimate_parasitics -placement

    puts "cts: after setup repair"
    report_worst_slack -max -digits 1
    report_tns -digits 1
}
