# ============================================================================
# eco2.tcl  Statistics length saturation patched into the routed design
# ============================================================================
# Run through the flow's run target with ECO2_START (the routed and filled
# release 1.4 database), ECO2_CELLS (eco2_length.v mapped to kit cells) and
# ECO2_OUT.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO2_START)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------
# Instance names of the database escape their brackets. Registers are found
# by the RTL name in front of the synthesis suffix.
set registers {}
set start_places {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> rtl_name]} {
        dict set registers $rtl_name $inst
    }
    dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco2: no register $name in the start database" }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco2: [$inst getName]/$pin is not connected" }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Inputs of the patch
# ----------------------------------------------------------------------------
set inputs {}
for {set bit 0} {$bit < 17} {incr bit} {
    dict set inputs group_count_n\[$bit\] [pin_net [register u_burst.group_count\[$bit\]] QN]
}
foreach {port rtl_name} {
    at_start_n         u_burst.stage[1]
    running_n          u_burst.running
    los_seen_n         u_burst.los_seen
    los_before_n       u_burst.los_before
    normal_writeback_n u_burst.normal_writeback
} {
    dict set inputs $port [pin_net [register $rtl_name] QN]
}

# The length registers take the patch's output in place of their own next
# state, which becomes an input of the patch.
set length_registers {}
set outputs {}
for {set bit 0} {$bit < 16} {incr bit} {
    set inst [register u_burst.end_length\[$bit\]]
    lappend length_registers $inst
    dict set inputs length_old\[$bit\] [pin_net $inst D]
}

# The controller's reset is the register u_clkrst.rst_div4, whose QN net
# feeds a tree of buffers and inverters. The patch takes the net of that
# tree, at the reset's low-active polarity, that has a load nearest the
# length registers, so that it adds no long wire to the tree.
set sum_x 0
set sum_y 0
foreach inst $length_registers {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set length_x [expr {$sum_x / 16}]
set length_y [expr {$sum_y / 16}]

set reset_nets {}
set queue [list [pin_net [register u_clkrst.rst_div4] QN] 1]
while {[llength $queue]} {
    set queue [lassign $queue net low_active]
    if {[dict exists $reset_nets [$net getName]]} continue
    dict set reset_nets [$net getName] [list $net $low_active]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB[0-9])x} $master]} {
            set invert 0
        } elseif {[regexp {^(INV|CKINVDC)x} $master]} {
            set invert 1
        } else {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet] [expr {$invert ? !$low_active : $low_active}]
            }
        }
    }
}
set reset_net {}
set nearest {}
dict for {name entry} $reset_nets {
    lassign $entry net low_active
    if {!$low_active} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [center [$iterm getInst]] x y
        set distance [expr {abs($x - $length_x) + abs($y - $length_y)}]
        if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
            set reset_net $net
        }
    }
}
if {$reset_net eq {}} { error "eco2: no low-active net in the reset tree of u_clkrst.rst_div4" }
dict set inputs core_reset_n $reset_net
puts [format "eco2: reset from net %s of %d in the tree, a load %.1f um from the length registers" \
    [$reset_net getName] [dict size $reset_nets] [expr {double($nearest) / $dbu}]]

# ----------------------------------------------------------------------------
# Gates of the patch
# ----------------------------------------------------------------------------
# Fill comes out first, and the global router records the routed state so
# that only the touched nets are routed again.
remove_fillers
global_route -start_incremental

set touched {}
for {set bit 0} {$bit < 16} {incr bit} {
    set inst [lindex $length_registers $bit]
    set net [odb::dbNet_create $block eco2_length_d\[$bit\]]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $net
    dict set outputs length_d\[$bit\] $net
    lappend touched $net [dict get $inputs length_old\[$bit\]]
}

set mapped [read [open $::env(ECO2_CELLS)]]
if {[regexp {\n\s*assign } $mapped]} { error "eco2: the mapped patch has an assign, which has no cell" }
set gates [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $mapped]
set new_insts {}
set internal {}
foreach {match master_name instance connections} $gates {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco2: no master $master_name" }
    set inst [odb::dbInst_create $block $master eco2_[string trim $instance _\\]]
    if {$inst eq "NULL"} { error "eco2: instance eco2_$instance not created" }
    foreach {pin_match pin signal} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $connections] {
        set signal [string map {" " ""} $signal]
        if {[dict exists $inputs $signal]} {
            set net [dict get $inputs $signal]
        } elseif {[dict exists $outputs $signal]} {
            set net [dict get $outputs $signal]
        } else {
            if {![dict exists $internal $signal]} {
                dict set internal $signal [odb::dbNet_create $block eco2_net_[string trim $signal _]]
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
    if {$drivers != 1} { error "eco2: patch output $port has $drivers drivers" }
}
set unused {}
foreach {port net} $inputs {
    set loads 0
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net} { incr loads }
        }
    }
    if {$loads == 0} { lappend unused $port }
}
if {[llength $unused]} { error "eco2: patch inputs with no gate: $unused" }
puts "eco2: [llength $new_insts] gates added, no register"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the cells it connects to, and
# legalization takes the nearest free sites. Every start cell is locked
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
            lassign [center $cell] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach inst $new_insts {
    $inst setLocation $length_x $length_y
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
    lassign [dict get $start_places $name] place master
    if {$place ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} { incr moved }
}
if {$moved} { error "eco2: $moved start cells moved or changed" }
set far 0
foreach inst $new_insts {
    lassign [center $inst] x y
    set far [expr {max($far, abs($x - $length_x) + abs($y - $length_y))}]
}
puts [format "eco2: new cells placed, none of the start cells moved, farthest %.1f um from the length registers" \
    [expr {double($far) / $dbu}]]

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set touched [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco2: [llength $touched] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco2_congestion.rpt

set route_args {}
foreach {variable flag} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $flag $::env($variable)
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_drc.rpt -verbose 1 {*}$route_args
check_antennas

# Every signal net with two or more pins must have wires now.
set open {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend open [$net getName] }
}
if {[llength $open]} {
    error "eco2: [llength $open] nets without wires after routing: [lrange $open 0 9]"
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO2_OUT)
puts "eco2: [file tail $::env(ECO2_OUT)] written"
