# ============================================================================
# eco1.tcl  Write-back cancel patched into the routed release 1.1 design
# ============================================================================
# Run through the flow's run target with ECO1_START (the routed and filled
# release 1.1 database), ECO1_CELLS (eco1_cancel.v mapped to kit cells),
# ECO1_SYNTH (the synthesized patched RTL, which names the new registers)
# and ECO1_OUT.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO1_START)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------
# Instance and net names of the database escape their brackets. Registers
# are found by the RTL name in front of the synthesis suffix.
set registers {}
set start_places {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> rtl_name]} {
        dict set registers $rtl_name $inst
    }
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set nets {}
foreach net [$block getNets] {
    dict set nets [string map {\\ ""} [$net getName]] $net
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco1: no register $name in the start database" }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is not connected" }
    return $net
}

proc named_net {name} {
    if {![dict exists $::nets $name]} { error "eco1: no net $name in the start database" }
    return [dict get $::nets $name]
}

# ----------------------------------------------------------------------------
# Inputs of the patch
# ----------------------------------------------------------------------------
set inputs {}
dict set inputs taps_we [named_net u_burst.taps_we]
dict set inputs th_we   [named_net u_burst.th_we]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set inputs taps_addr\[$bit\]     [named_net u_burst.taps_addr\[$bit\]]
    dict set inputs th_addr\[$bit\]       [named_net u_burst.th_addr\[$bit\]]
    dict set inputs pending_onu_n\[$bit\] [pin_net [register u_burst.pending_onu\[$bit\]] QN]
    dict set inputs active_onu_n\[$bit\]  [pin_net [register u_burst.active_onu\[$bit\]] QN]
    dict set inputs end_onu_n\[$bit\]     [pin_net [register u_burst.end_onu\[$bit\]] QN]
}
foreach {port rtl_name} {
    wb_taps_pending_n  u_burst.wb_taps_pending
    wb_th_pending_n    u_burst.wb_th_pending
    read_first_n       u_burst.read_first
    at_start_n         u_burst.stage[1]
    switch_load_n      u_burst.switch_load
    running_n          u_burst.running
    los_seen_n         u_burst.los_seen
    los_before_n       u_burst.los_before
    stage4_n           u_burst.stage[4]
    normal_writeback_n u_burst.normal_writeback
    los_delay1_n       u_burst.los_delay[1]
} {
    dict set inputs $port [pin_net [register $rtl_name] QN]
}

# The write-back pending registers take the patch's output in place of
# their own next state, which becomes an input of the patch.
set taps_pending [register u_burst.wb_taps_pending]
set th_pending   [register u_burst.wb_th_pending]
dict set inputs wb_taps_pending_next [pin_net $taps_pending D]
dict set inputs wb_th_pending_next   [pin_net $th_pending D]

# The skip compare reads active_valid through the patch. In the RTL the
# register feeds only that compare and its own next state, so every load of
# its QN net that lies outside the cone of its D pin belongs to the compare
# and moves to the patch's output. A gate in both cones, or a compare gate
# whose output reaches the D pin, stops the ECO.
set active_valid [register u_burst.active_valid]
set active_valid_qn [pin_net $active_valid QN]
dict set inputs active_valid_n $active_valid_qn

proc is_register {inst} {
    expr {[$inst isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return {}
}

set cone {}
set queue [list [pin_net $active_valid D]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set inst [driver_inst $net]
    if {$inst eq {} || [is_register $inst] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
}

set compare_loads {}
foreach iterm [$active_valid_qn getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $active_valid || [[$iterm getMTerm] getName] eq "SI"} continue
    if {[dict exists $cone [$inst getName]]} continue
    lappend compare_loads $iterm
}
foreach iterm $compare_loads {
    set front [list [$iterm getInst]]
    set seen {}
    while {[llength $front]} {
        set front [lassign $front inst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[dict exists $cone [$inst getName]]} {
            error "eco1: [[$iterm getInst] getName] feeds both the skip compare and the next state of active_valid"
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                if {[$load getInst] eq $active_valid} { error "eco1: the skip compare reaches active_valid's D pin" }
                if {![is_register [$load getInst]]} { lappend front [$load getInst] }
            }
        }
    }
}
if {[llength $compare_loads] == 0} { error "eco1: no skip compare load on [$active_valid_qn getName]" }
puts "eco1: [llength $compare_loads] skip compare loads of active_valid move to the patch"

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Fill comes out first, and the global router records the routed state so
# that only the touched nets are routed again.
remove_fillers
global_route -start_incremental

# Named as the synthesis of the patched RTL names them, so that equivalence
# pairs them without a search.
set synth [read [open $::env(ECO1_SYNTH)]]
set flag_names {}
foreach flag {taps_cancel_pending taps_cancel_active taps_cancel_end th_cancel_pending th_cancel_active th_cancel_end} {
    if {![regexp "\\\\(u_burst\\.$flag\\\$\[A-Z0-9_\]+) " $synth -> full_name]} {
        error "eco1: register u_burst.$flag not in $::env(ECO1_SYNTH)"
    }
    dict set flag_names $flag $full_name
}

# The flags join the clk_div4 leaf and the scan chain of the ending ONU
# register beside them, ahead of it in the chain.
set neighbour [register u_burst.end_onu\[0\]]
set clock_net [pin_net $neighbour CLK]
set enable    [pin_net $neighbour SE]
set chain_in  [pin_net $neighbour SI]
if {![string match clknet_leaf_* [$clock_net getName]]} {
    error "eco1: [$neighbour getName] is not on a leaf net ([$clock_net getName])"
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]

set new_insts {}
set outputs   {}
set internal  {}
set touched [list $clock_net $enable $chain_in]
set previous $chain_in
foreach flag [dict keys $flag_names] {
    set inst [odb::dbInst_create $block $flop_master [dict get $flag_names $flag]]
    set qn   [odb::dbNet_create $block eco1_${flag}_n]
    set d    [odb::dbNet_create $block eco1_${flag}_d]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    [$inst findITerm QN] connect $qn
    [$inst findITerm D] connect $d
    dict set inputs ${flag}_n $qn
    dict set outputs ${flag}_d $d
    lappend new_insts $inst
    lappend touched $qn $d
    set previous $qn
}
[$neighbour findITerm SI] disconnect
[$neighbour findITerm SI] connect $previous

set skip_net [odb::dbNet_create $block eco1_active_valid_skip_n]
foreach iterm $compare_loads {
    $iterm disconnect
    $iterm connect $skip_net
}
dict set outputs active_valid_skip_n $skip_net
lappend touched $active_valid_qn $skip_net

foreach {port inst} [list wb_taps_pending_d $taps_pending wb_th_pending_d $th_pending] {
    set net [odb::dbNet_create $block eco1_$port]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $net
    dict set outputs $port $net
    lappend touched $net
}

# ----------------------------------------------------------------------------
# Gates of the patch
# ----------------------------------------------------------------------------
set mapped [read [open $::env(ECO1_CELLS)]]
if {[regexp {\n\s*assign } $mapped]} { error "eco1: the mapped patch has an assign, which has no cell" }
set gates [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $mapped]
foreach {match master_name instance connections} $gates {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco1: no master $master_name" }
    set inst [odb::dbInst_create $block $master eco1_[string trim $instance _\\]]
    if {$inst eq "NULL"} { error "eco1: instance eco1_$instance not created" }
    foreach {pin_match pin signal} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $connections] {
        set signal [string trim $signal]
        if {[dict exists $inputs $signal]} {
            set net [dict get $inputs $signal]
        } elseif {[dict exists $outputs $signal]} {
            set net [dict get $outputs $signal]
        } else {
            if {![dict exists $internal $signal]} {
                dict set internal $signal [odb::dbNet_create $block eco1_net_[string trim $signal _]]
            }
            set net [dict get $internal $signal]
        }
        [$inst findITerm $pin] connect $net
        lappend touched $net
    }
    lappend new_insts $inst
}
foreach {port net} $outputs {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {$drivers != 1} { error "eco1: patch output $port has $drivers drivers" }
}
puts "eco1: [expr {[llength $gates] / 4}] gates and [dict size $flag_names] registers added"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the registers it connects to,
# and legalization takes the nearest free sites. Every start cell is locked
# meanwhile, so none moves.
proc mean_place {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            set box [$cell getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Registers first, from the neighbour; gates then from what is placed.
foreach inst $new_insts {
    $inst setLocation {*}[$neighbour getLocation]
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 3} {incr round} {
    foreach inst $new_insts {
        set place [mean_place $inst]
        if {[llength $place]} { $inst setLocation {*}$place }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] place status master
    if {$place ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} { incr moved }
}
if {$moved} { error "eco1: $moved start cells moved or changed" }
set far 0
foreach inst $new_insts {
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - [lindex [$neighbour getLocation] 0]) + abs([$box yMin] - [lindex [$neighbour getLocation] 1])) / double($dbu)}]
    set far [expr {max($far, $distance)}]
}
puts [format "eco1: new cells placed, none of the start cells moved, farthest %.1f um from %s" $far [$neighbour getName]]

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set touched [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched]
set rerouted 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco1: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

set route_args {}
foreach {variable flag} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $flag $::env($variable)
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1 {*}$route_args
check_antennas

global_connect
write_db $::env(ECO1_OUT)
puts "eco1: [file tail $::env(ECO1_OUT)] written"
