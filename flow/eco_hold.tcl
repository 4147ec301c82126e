# ============================================================================
# eco_hold.tcl  Hold misses left after the swaps, mended with an incremental route
# ============================================================================
# The ECO routes every net again after its last hold repair, and the Vt
# swaps change no wire, so a miss of a few picoseconds can still remain on
# a long net. In run 21 the scan_in[6] port net, 35 ps of wire at FF, came
# out of the new route 11 ps slower to fall than repair had estimated, and
# its first chain flop, on a crossing leaf delay, missed hold in shift by
# 3.0 ps after the swap of its port buffer. This stage repairs the paths
# below the margin on the routed wires' parasitics (ECO_SPEF) and routes
# only the nets whose pins changed, so that the other wires stay as they
# were timed. Run through the flow's run target with ECO_DB, ECO_SPEF,
# ECO_OUT, ECO_OUT_SPEF (the parasitics of ECO_OUT), the fast corner alone
# and ECO_SDC, one mode a session, since the port budgets of two modes
# cannot be held in one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] extract.tcl]
read_db $::env(ECO_DB)

if {$::env(CORNERS) ne "fast"} {
    error "eco_hold: hold is judged at the fast corner alone, not $::env(CORNERS)"
}
# Paths below the margin are repaired to the repair margin. The flow reads
# shift hold about 1.2 ps worse than sign-off, so the margin keeps 2 ps
# above the flow's own zero.
set margin        2.0
set repair_margin 5.0

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set spef $::env(ECO_SPEF)
if {![file readable $spef]} { error "eco_hold: no parasitics at $spef" }
# The port budgets count from the mean clock arrival of their registers,
# which the SDC measures when it is read, so the parasitics come first.
read_spef $spef
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# As in eco_vt.tcl, the clock gates' scan enables are held at 0, which
# passes the clock as in shift, so that the flops behind them are timed.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

puts "eco_hold: before, [file tail $::env(ECO_SDC)]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set misses [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
foreach path $misses {
    puts [format "eco_hold: %.1f ps at %s from %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
puts "eco_hold: [llength $misses] endpoints below $margin ps"
if {[llength $misses] == 0} {
    # Nothing changes, so the database and its parasitics are taken as
    # they are.
    file copy -force $::env(ECO_DB) $::env(ECO_OUT)
    file copy -force $spef $::env(ECO_OUT_SPEF)
    puts "eco_hold: no repair, database and parasitics kept"
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The flow bars every *xp* cell, the kit's hold buffers among them.
set hold_buffers [get_lib_cells */HB?xp67_ASAP7_75t_L]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $repair_margin -setup_margin 0 -verbose
set_dont_use $hold_buffers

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

# The wires of every net on a new or resized cell are removed, so that the
# router joins the new pins.
set changed 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_hold: $changed cells new or resized, wires of [llength $touched] nets removed"
if {$changed == 0} {
    error "eco_hold: [llength $misses] endpoints below $margin ps and repair changed no cell"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
global_route -end_incremental -verbose
set route_args {}
foreach {variable flag} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $flag $::env($variable)
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_OUT)]]_drc.rpt -verbose 1 {*}$route_args
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect

# The database is written before the extraction, which drops the router's
# patches (flow/eco.tcl).
write_db $::env(ECO_OUT)
extract_routed $::env(ECO_OUT_SPEF)
puts "eco_hold: after, [file tail $::env(ECO_SDC)]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -digits 1 -format end
