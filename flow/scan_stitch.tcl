# ============================================================================
# scan_stitch.tcl  32 scan chains stitched by location
# ============================================================================
# Runs after global placement. Flops are grouped by clock domain (the clock
# mux at the root of their tree) and active edge, so no chain mixes clocks or
# edges. Each domain gets chains in proportion to its flops, at most 300 per
# chain, and each chain takes one vertical strip of its domain in a
# serpentine order. SDFH and SDFL give QN, so every stage inverts.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 32
set chain_limit 300
set band        10.0

# Net that feeds the logic behind a port, past the buffer that buffer_ports
# may have put on it
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
        return $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} { return [[$buffer findITerm Y] getNet] }
    }
    return $net
}

# Clock domain of a flop: the cell at the root of its tree and the active
# edge, walking back through clock gates, buffers and inverters
proc clock_domain {inst} {
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 50} {incr depth} {
        if {$net eq "NULL"} { error "scan stitch: [$inst getName] has an open clock pin" }
        foreach bterm [$net getBTerms] { return "[$bterm getName] $edge" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "scan stitch: the clock of [$inst getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match *.u_out [$driver getName]]} { return "[$driver getName] $edge" }
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match INV* $master] || [string match CKINV* $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan stitch: the clock of [$inst getName] comes from [$driver getName] ($master)"
        }
    }
    error "scan stitch: the clock of [$inst getName] has no root within 50 cells"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_domain $inst] $inst
}
if {[dict size $domains] == 0} { error "scan stitch: no scan flops" }

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
set chains_of [dict create]
set total 0
dict for {domain flops} $domains {
    set needed [expr {max(1, int(ceil([llength $flops] / double($chain_limit))))}]
    dict set chains_of $domain $needed
    incr total $needed
}
if {$total > $chain_count} {
    error "scan stitch: [dict size $domains] domains need $total chains of at most $chain_limit flops, more than $chain_count"
}
while {$total < $chain_count} {
    set longest ""
    set longest_length 0
    dict for {domain flops} $domains {
        set length [expr {[llength $flops] / double([dict get $chains_of $domain])}]
        if {$length > $longest_length && [dict get $chains_of $domain] < [llength $flops]} {
            set longest $domain
            set longest_length $length
        }
    }
    if {$longest eq ""} break
    dict incr chains_of $longest
    incr total
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
set chains {}
dict for {domain flops} $domains {
    # Flops at one x keep the order of their names
    set by_x {}
    foreach inst $flops { lappend by_x [list {*}[center $inst] $inst [$inst getName]] }
    set by_x [lsort -integer -index 0 [lsort -index 3 $by_x]]
    set count [dict get $chains_of $domain]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * [llength $by_x] / $count}]
        set last  [expr {($i + 1) * [llength $by_x] / $count - 1}]
        set ordered {}
        foreach item [lrange $by_x $first $last] {
            lassign $item x y inst
            set row [expr {int($y / ($band * $dbu))}]
            lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]
        set stages [lmap item $ordered {lindex $item 2}]

        # A synchronizer's first stage may be metastable, so it never ends a chain.
        set tail [expr {[llength $stages] - 1}]
        while {$tail >= 0 && [string match *stage1_q* [[lindex $stages $tail] getName]]} { incr tail -1 }
        if {$tail < 0} { error "scan stitch: chain of $domain holds only synchronizer first stages" }
        set stages [concat [lreplace $stages $tail $tail] [list [lindex $stages $tail]]]

        set sum_x 0
        foreach item [lrange $by_x $first $last] { incr sum_x [lindex $item 0] }
        lappend chains [list [expr {$sum_x / ($last - $first + 1)}] $domain $stages]
    }
}

# Chains in west-to-east order, matching the scan pins on the south edge
set chains [lsort -integer -index 0 $chains]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set test_mode   [port_net test_mode]

set index 0
foreach chain $chains {
    lassign $chain mean_x domain stages

    set net [port_net "scan_in\[$index\]"]
    foreach inst $stages {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
    }

    # scan_out is tied low in the RTL; the chain end, gated by test_mode,
    # takes the place of the tie.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated
    lassign [center [lindex $stages end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set bterm [$block findBTerm "scan_out\[$index\]"]
    set port_net [$bterm getNet]
    set target $bterm
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set target [[$iterm getInst] findITerm A]
        }
    }
    set old_net [$target getNet]
    $target disconnect
    $target connect $gated

    if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $old_net
    }

    puts [format "Scan chain %2d: %4d flops, %s" $index [llength $stages] $domain]
    incr index
}
