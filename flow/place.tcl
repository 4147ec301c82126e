# ============================================================================
# place.tcl  Clock root placement and scan stitching after global placement
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Clock root, south-east of the keep-out
# ----------------------------------------------------------------------------
# The global placer pulls the clock muxes and the divider towards the middle
# of their loads. They are moved back beside the clock pins, so every tree
# starts at the corner where clk_rx enters; detailed placement legalizes them.
set root_x0 [expr {[$die xMin] + round(25.0 * $dbu)}]
set root_y1 [expr {[$die yMax] - round(25.0 * $dbu)}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "clock root: [$net getName] has no driver"
}

set root_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern {*u_clkrst.u_rx_mux.* *u_clkrst.u_div2_mux.* *u_clkrst.u_div4_mux.*} {
        if {[string match $pattern $name]} { lappend root_cells $inst }
    }
    if {[string match *u_clkrst.u_div?_root.u_buf $name]} {
        lappend root_cells $inst [driver_of [[$inst findITerm A] getNet]]
    }
}

# rst_n enters beside clk_rx, so its synchronizer head (and the port buffer
# ahead of it) joins the root.
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    set inst [$iterm getInst]
    lappend root_cells $inst
    if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal]} { lappend root_cells [$load getInst] }
        }
    }
}

# Sorted by name, since the cells' handles sort by their addresses, and
# those differ from one session to the next.
set root_names [lsort -unique [lmap inst $root_cells {$inst getName}]]
set root_cells [lmap name $root_names {$block findInst $name}]
if {[llength $root_cells] < 7} {
    error "clock root: found [llength $root_cells] cells, expected the muxes, root buffers and dividers"
}

set step_x [expr {round(2.0 * $dbu)}]
set step_y [expr {round(1.08 * $dbu)}]
set index 0
foreach inst $root_cells {
    set x [expr {$root_x0 + round(1.0 * $dbu) + ($index % 4) * $step_x}]
    set y [expr {$root_y1 - round(2.0 * $dbu) - ($index / 4) * $step_y}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
}
puts "Clock root: [llength $root_cells] cells moved beside the clock pins"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The flow buffers its ports before placement, but it passes by the clock
# inputs, and the scan ports were constant until the chains were stitched.
# Each of those ports that still meets logic gets a buffer beside its pin.
# clk_rx is left to drive its clock mux directly, because a buffer there
# added 12 ps to all three trees and took clk_rx past its 350 ps insertion
# limit (356 ps in a trial tree).
proc port_location {bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - 300, $y))}]
    return [list $x $y]
}

# The placer's parasitics no longer match the netlist after stitching, so
# the buffers are made by odb rather than by the resizer.
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set name [$bterm getName]
    if {![string match scan_* $name] && $name ne "pclk"} continue

    set cell [expr {$name in {clk_rx pclk scan_clk} ? "BUFx12_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
    set tag    [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] port_buffer_$tag]
    set inner  [odb::dbNet_create $block port_net_$tag]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    lassign [port_location $bterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
puts "Port buffers: $buffered inserted"

# ----------------------------------------------------------------------------
# Supplies of the new cells
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] supply.tcl]
