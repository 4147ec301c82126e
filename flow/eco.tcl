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

# Slew and capacitance first. The scan enable of the dividers, moved to the
# clock root before the tree, is the only net known to need it.
repair_design -slew_margin 10 -cap_margin 10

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
set changes [expr {$earlier + $added + $resized}]
if {$property eq "NULL"} {
    odb::dbIntProperty_create $block eco_changes $changes
} else {
    $property setValue $changes
}
puts "eco: $added cells added, $resized resized, $changes changed in this ECO so far"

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
