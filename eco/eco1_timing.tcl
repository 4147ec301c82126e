# ============================================================================
# eco1_timing.tcl  Hold or setup repair after the ECO
# ============================================================================
# Run through the flow's run target with ECO1_DB, ECO1_OUT, ECO1_SDC (one
# mode's constraints), ECO1_REPAIR (hold at the fast corner alone, setup at
# the slow corner alone) and ECO1_SPEF (parasitics to write). Only the new
# cells of the patch, and any repair cell, may be placed or routed here.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow extract.tcl]
read_db $::env(ECO1_DB)

set repair $::env(ECO1_REPAIR)
set wanted [dict get {hold fast setup slow} $repair]
if {$::env(CORNERS) ne $wanted} {
    error "eco1_timing: $repair repair loads the $wanted corner alone, not $::env(CORNERS)"
}
set block [ord::get_db_block]
set check [dict get {hold min setup max} $repair]

# The port budgets count from the mean clock arrival of their registers,
# which the SDC measures when it is read, so the parasitics come first.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_routed $::env(ECO1_SPEF)
set ::clock_tree_built 1
source $::env(ECO1_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through a clock gate whose SE or ENA is held at 1,
# so in shift the gated flops would go untimed here while sign-off times
# them. The gates' scan enables are held at 0 for this session instead.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# ----------------------------------------------------------------------------
# Paths through the patch
# ----------------------------------------------------------------------------
set patch_cells [get_cells -quiet {eco1_* u_burst.*cancel*}]
if {[llength $patch_cells] == 0} { error "eco1_timing: no cell of the patch in $::env(ECO1_DB)" }
puts "eco1_timing: [llength $patch_cells] patch cells, $repair with [file tail $::env(ECO1_SDC)]"
report_worst_slack -$check -digits 1
report_checks -path_delay $check -through [get_pins -of_objects $patch_cells -filter "direction == output"] \
    -digits 1 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay $check -to [get_pins -of_objects [get_cells -quiet u_burst.*cancel*] -filter "direction == input"] \
    -digits 1 -group_path_count 6 -endpoint_path_count 1 -format end

# ----------------------------------------------------------------------------
# Repair, only where a path misses
# ----------------------------------------------------------------------------
set worst [worst_slack -$check]
if {$worst >= 0} {
    puts [format "eco1_timing: worst %s slack %.1f ps, nothing to repair" $repair $worst]
    file copy -force $::env(ECO1_DB) $::env(ECO1_OUT)
    exit
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

global_route -start_incremental
if {$repair eq "hold"} {
    # The flow bars every *xp* cell, the kit's hold buffers among them.
    set hold_buffers [get_lib_cells */HB?xp67_ASAP7_75t_L]
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin 2 -setup_margin 0 -verbose
    set_dont_use $hold_buffers
} else {
    repair_timing -setup -setup_margin 0 -verbose
}

# Unchanged cells are locked around legalization, so only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
        set moved 0
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {[lindex [dict get $before $inst_name] 0] ne [[$iterm getInst] getLocation]} { set moved 1 }
        }
        if {!$moved} continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco1_timing: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_timing_drc.rpt -verbose 1
check_antennas
global_connect
write_db $::env(ECO1_OUT)

extract_routed [file rootname $::env(ECO1_OUT)].spef
report_worst_slack -$check -digits 1
