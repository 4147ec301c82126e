# ============================================================================
# cts_scan_clock.tcl  scan_clk delayed into each clock mux
# ============================================================================
# Sourced by the tree hook with the tree built and the slow corner loaded.
# In scan shift every tree runs from scan_clk through its own clock mux.
# scan_clk reached the four muxes within 12 ps of each other,
# while in functional mode the divided muxes see their clock a divider
# later than the clk_rx mux. The shallow divided and pclk trees then
# clocked their flops up to 115 ps ahead of the clk_rx and clk_div4 flops
# in shift (FF, release 1.1), and the functional paths between trees,
# timed in shift too, took hold buffers.
#
# A chain of buffers on the scan_clk input of the divided muxes now puts
# each mux as far behind the clk_rx mux in shift as in functional mode, so
# every crossing keeps its functional skew in shift. pclk is asynchronous
# in functional mode, so the pclk mux is delayed until the pclk flops' mean
# arrival meets the clk_div4 flops' mean arrival, the side of all its
# crossings.
set block [ord::get_db_block]

# Delay cell and the step below which no cell is added (ps, slow corner)
set scan_delay_cell  BUFx2_ASAP7_75t_L
set scan_delay_least 5.0

proc scan_pin_arrival {name} {
    set pin [get_pins $name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "cts_scan_clock: $name has no arrival" }
    return [expr {[$path arrival] * 1e12}]
}

proc scan_mean {names} {
    set sum 0.0
    foreach name $names { set sum [expr {$sum + [scan_pin_arrival $name]}] }
    expr {$sum / [llength $names]}
}

set muxes {clk_rx u_clkrst.u_rx_mux.u_out clk_div2 u_clkrst.u_div2_mux.u_out
    clk_div4 u_clkrst.u_div4_mux.u_out pclk u_clkrst.u_pclk_mux.u_out}

# ----------------------------------------------------------------------------
# Functional offsets
# ----------------------------------------------------------------------------
# In shift OpenSTA passes no edge through a clock gate whose test enable is
# held at 1, so the depth of the pclk and clk_div4 trees below their muxes
# is read in functional mode.
set_case_analysis 0 [get_ports test_mode]
sta::worst_slack_cmd max
array unset functional
array set functional {}
foreach {clock mux} $muxes { set functional($clock) [scan_pin_arrival $mux/Y] }

array unset tree_flops
array set tree_flops {pclk {} clk_div4 {}}
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 1 && [info exists tree_flops($clocks)]} { lappend tree_flops($clocks) [get_full_name $pin] }
}
array unset tree_depth
foreach clock {pclk clk_div4} {
    if {![llength $tree_flops($clock)]} { error "cts_scan_clock: no $clock flops" }
    set tree_depth($clock) [expr {[scan_mean $tree_flops($clock)] - $functional($clock)}]
}

# ----------------------------------------------------------------------------
# Delay per mux in shift
# ----------------------------------------------------------------------------
set_case_analysis 1 [get_ports test_mode]
sta::worst_slack_cmd max
array unset shift
array set shift {}
foreach {clock mux} $muxes { set shift($clock) [scan_pin_arrival $mux/Y] }

array unset delay
array set delay {}
foreach clock {clk_div2 clk_div4} {
    set delay($clock) [expr {($functional($clock) - $functional(clk_rx)) - ($shift($clock) - $shift(clk_rx))}]
}
set delay(clk_rx) 0.0

# With a negative delay the clk_rx mux is delayed instead, and the others by
# the same amount more.
set least [tcl::mathfunc::min {*}[lmap clock {clk_rx clk_div2 clk_div4} {set delay($clock)}]]
if {$least < 0} {
    foreach clock {clk_rx clk_div2 clk_div4} { set delay($clock) [expr {$delay($clock) - $least}] }
}
set delay(pclk) [expr {($shift(clk_div4) + $delay(clk_div4) + $tree_depth(clk_div4)) - ($shift(pclk) + $tree_depth(pclk))}]
if {$delay(pclk) < 0} { set delay(pclk) 0.0 }

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each round measures the step that is left and adds cells by the delay of
# the chain so far, so the chain ends within about one cell of its target.
set master [[ord::get_db] findMaster $scan_delay_cell]
set dbu [$block getDbUnitsPerMicron]
foreach {clock mux} $muxes {
    set target [expr {[scan_pin_arrival $mux/Y] + $delay($clock)}]
    set input [[$block findInst $mux] findITerm B1]
    lassign [[$block findInst $mux] getLocation] x y
    set count 0
    set step 20.0
    for {set round 0} {$round < 4} {incr round} {
        set left [expr {$target - [scan_pin_arrival $mux/Y]}]
        if {$left < $scan_delay_least} break
        set cells [expr {max(1, int(round($left / $step)))}]
        for {set i 0} {$i < $cells} {incr i} {
            set feed [$input getNet]
            set name [string map {. _} $mux]_scan_delay_$count
            set cell [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            $input disconnect
            [$cell findITerm A] connect $feed
            [$cell findITerm Y] connect $net
            $input connect $net
            $cell setLocation [expr {$x - round(0.5 * $dbu) * ($count % 8)}] [expr {$y + round(0.27 * $dbu) * (1 + $count / 8)}]
            $cell setPlacementStatus PLACED
            incr count
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
    sta::worst_slack_cmd max
        set before $left
        set left [expr {$target - [scan_pin_arrival $mux/Y]}]
        set step [expr {max(5.0, ($before - $left) / $cells)}]
    }
    puts [format "cts_scan_clock: %-8s scan_clk delay %.1f ps wanted, %d cells, %.1f ps left" \
        $clock $delay($clock) $count [expr {$target - [scan_pin_arrival $mux/Y]}]]
}

unset_case_analysis [get_ports test_mode]
