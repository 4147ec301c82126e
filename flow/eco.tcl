# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================
# Run through the flow's run target with ECO_DB (the routed database),
# ECO_OUT (the database to write), ECO_SDC (one mode's constraints),
# ECO_REPAIR (hold or setup) and ECO_ROUTED (the routed database, kept when
# no repair changed a cell). Hold is repaired with the fast corner alone
# and setup with the slow corner alone, because with both loaded the divided
# clocks carry the slow latency up to their divider at the fast corner too.
# Each mode takes a session of its own, because the port budgets of two
# modes cannot be held in one. The first session (ECO_ROUTE=0) only places
# its repairs. The last (ECO_ROUTE=1) routes again if either changed a cell.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] extract.tcl]
read_db $::env(ECO_DB)

set repair $::env(ECO_REPAIR)
set wanted [dict get {hold fast setup slow} $repair]
if {$::env(CORNERS) ne $wanted} {
    error "eco: $repair repair loads the $wanted corner alone, not $::env(CORNERS)"
}

# The port budgets count from the mean clock arrival of their registers,
# which the SDC measures when it is read, so the parasitics come first.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_routed [file rootname $::env(ECO_OUT)]_before.spef
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

puts "eco: before $repair repair with [file tail $::env(ECO_SDC)]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# Far clock sinks, moved before any repair reads the clock arrivals
set moved_sinks 0
if {$::env(ECO_ROUTE) eq "0"} {
    source [file join [file dirname [info script]] eco_clock_sinks.tcl]
}

# Long nets near the transition limit
# The last session routes every net again, which lengthens some. In the
# first session a net whose transition at a load reads over 85% of the
# kit's 320 ps limit on the routed wires is split, so that a buffer at the
# centre of its farther half of loads drives them. In run 19 a placement
# buffer's 68-load net came out of the new route 6 to 9 ps over the limit
# at FF, which repair_design, working on wire-load estimates here, did not
# see.
if {$::env(ECO_ROUTE) eq "0"} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set_max_transition 272 [current_design]
    tee -quiet -variable slews { report_check_types -max_slew -violators }
    set split_nets {}
    foreach line [split $slews "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        set net [get_nets -of_objects $pin]
        if {[get_full_name $net] ni $split_nets} { lappend split_nets [get_full_name $net] }
    }
    set index 0
    foreach name [lsort $split_nets] {
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
        set loads {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y [get_full_name $load]]
        }
        if {[llength $loads] < 4} continue
        set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
        set sum_x 0
        set sum_y 0
        foreach item $far {
            incr sum_x [lindex $item 1]
            incr sum_y [lindex $item 2]
        }
        set x [expr {$sum_x / double([llength $far]) / $dbu}]
        set y [expr {$sum_y / double([llength $far]) / $dbu}]
        insert_buffer -buffer_cell BUFx10_ASAP7_75t_L -load_pins [get_pins [lmap item $far {lindex $item 3}]] \
            -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index -location [list $x $y]
        puts [format "eco: %s split, %d of %d loads behind eco_slew_buffer_%d" $name [llength $far] [llength $loads] $index]
        incr index
    }
    set_max_transition 320 [current_design]
}

# Slew and capacitance first. The scan enable of the dividers, moved to the
# clock root before the tree, needs it. The margin is 20% because the last
# session routes every net again: in run 19 a placement buffer's 68-load net
# passed this repair at FF with a 10% margin and came out of the new route
# 6 to 9 ps over the 320 ps limit.
repair_design -slew_margin 20 -cap_margin 10

if {$repair eq "hold"} {
    # The flow bars every *xp* cell, the kit's hold buffers among them.
    set hold_buffers [get_lib_cells */HB?xp67_ASAP7_75t_L]
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
    set_dont_use $hold_buffers
} else {
    repair_timing -setup -setup_margin 0 -verbose
}

# Unchanged cells are locked around legalization, so only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set property [odb::dbIntProperty_find $block eco_changes]
set earlier [expr {$property eq "NULL" ? 0 : [$property getValue]}]
set changes [expr {$earlier + $added + $resized + $moved_sinks}]
if {$property eq "NULL"} {
    odb::dbIntProperty_create $block eco_changes $changes
} else {
    $property setValue $changes
}
puts "eco: $added cells added, $resized resized, $moved_sinks clock sinks moved, $changes changed in this ECO so far"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# A detailed route on top of the old wires ran into them everywhere (about
# 590,000 markers in its first pass), so the signal wires are removed and
# the design is routed again from a fresh global route.
if {$::env(ECO_ROUTE) && $changes > 0} {
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "eco: wires of $removed nets removed"

    # Routing layers and adjustments as the flow's global route set them
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30 -verbose

    # The router takes the flow's settings for via-in-pin and the seed.
    set route_args {}
    foreach {variable flag} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
            VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            lappend route_args $flag $::env($variable)
        }
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 {*}$route_args
    check_antennas
} elseif {$::env(ECO_ROUTE)} {
    # The extraction above dropped the router's patches from this copy, so
    # the routed database is taken as it was.
    puts "eco: no cell changed, the routed database is kept"
    file copy -force $::env(ECO_ROUTED) $::env(ECO_OUT)
    exit
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
if {$::env(ECO_ROUTE)} {
    filler_placement $::env(FILL_CELLS)
}
global_connect

# The database is written before the extraction, which drops the
# router's patches. With the extraction first, 82 M2 patches were missing
# from the GDS.
write_db $::env(ECO_OUT)

extract_routed [file rootname $::env(ECO_OUT)]_after.spef
puts "eco: after $repair repair with [file tail $::env(ECO_SDC)]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
