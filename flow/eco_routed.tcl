# ============================================================================
# eco_routed.tcl  Misses left on the routed wires, mended with an incremental route
# ============================================================================
# The ECO routes every net again after its last hold repair, and the Vt
# swaps change no wire, so misses of a few picoseconds can remain. Run 21
# left four kinds after the swaps: one shift hold miss at FF (scan_in[6],
# a port net with 35 ps of wire that came out of the new route 11 ps
# slower than estimated), shift hold misses at SS and TT from scan_in ports
# into first chain flops on crossing leaf delays (up to 13.7 ps at SS,
# which the FF-only hold repair does not see), func setup at SS (up to
# 19.6 ps, a placement buffer's long net from u_align.word[104] into two
# filter lanes) and one clock-pin-free scan net at 339 ps of transition at
# SS against 320. This stage repairs them on the parasitics of the routed
# wires (ECO_SPEF) and routes again only the nets whose pins changed, so
# that every other wire stays as it was timed.
#
# Each session loads one corner (CORNERS, slow or fast) and one mode
# (ECO_SDC), since the port budgets of two modes cannot be held in one and
# two corners mix the divided clocks' latencies. At the slow corner a
# session repairs transitions, setup and hold; at the fast corner, hold.
# A session with ECO_ROUTE=0 only places its repairs: it removes the wires
# of the nets whose pins changed and lists the nets in the database
# (property eco_routed_nets). The session with ECO_ROUTE=1 routes the
# listed nets and its own, writes ECO_OUT and its parasitics ECO_OUT_SPEF,
# and reports. Where nothing is below the margins and nothing is listed,
# the database and parasitics pass on unchanged.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] extract.tcl]
read_db $::env(ECO_DB)

set corner $::env(CORNERS)
if {$corner ni {slow fast}} {
    error "eco_routed: one corner a session, slow or fast, not $corner"
}
set route $::env(ECO_ROUTE)
# Paths below the margin are repaired to the repair margin. The flow reads
# shift hold about 1.2 ps worse than sign-off, and sign-off's TT corner
# lies between the two loaded here, so 2 ps above the flow's zero is kept.
set margin             2.0
set hold_repair_margin 5.0
set setup_repair_margin 5.0
# Transitions are repaired above 95% of the kit's 320 ps limit.
set slew_limit 304

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set spef $::env(ECO_SPEF)
if {![file readable $spef]} { error "eco_routed: no parasitics at $spef" }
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

set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block eco_routed_nets]
set listed [expr {$property eq "NULL" ? {} : [$property getValue]}]

puts "eco_routed: before, $corner corner, [file tail $::env(ECO_SDC)], [llength $listed] nets listed by earlier sessions"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The timer frees the paths of one search at the next, so each search is
# read out at once.
proc misses {kind delay} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $::margin -group_path_count 1000 -endpoint_path_count 1] {
        lappend found [format "%s %.1f ps at %s from %s" $kind [get_property $path slack] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    return $found
}
set hold_misses [misses hold min]
set setup_misses {}
set slew_misses 0
if {$corner eq "slow"} {
    set setup_misses [misses setup max]
    set_max_transition $slew_limit [current_design]
    tee -quiet -variable slews { report_check_types -max_slew -violators }
    set_max_transition 320 [current_design]
    foreach line [split $slews "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> name limit slew slack]} {
            puts "eco_routed: transition $slew ps at $name"
            incr slew_misses
        }
    }
}
foreach line [concat $hold_misses $setup_misses] { puts "eco_routed: $line" }
puts "eco_routed: [llength $hold_misses] hold and [llength $setup_misses] setup endpoints below $margin ps,\
    $slew_misses pins over $slew_limit ps"

set repair [expr {[llength $hold_misses] + [llength $setup_misses] + $slew_misses > 0}]
if {!$repair && ($route eq "0" || [llength $listed] == 0)} {
    file copy -force $::env(ECO_DB) $::env(ECO_OUT)
    if {$route ne "0"} { file copy -force $spef $::env(ECO_OUT_SPEF) }
    puts "eco_routed: no repair, database passed on unchanged"
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each net's pins and each cell's master and place are kept, so that every
# net whose pins changed, moved or changed footprint afterwards is known,
# whatever the repair did (buffers, sizing, pin swaps, clones, removals).
# A Vt twin keeps the footprint and pins, so a swap alone moves no wire.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}

remove_fillers
if {$route ne "0"} {
    # The global router takes a net again only when its pins differ from
    # those it read at -start_incremental, and a net that an earlier
    # session made has no guide for the detailed router. So one input pin
    # of each listed net is taken off before the start and put back after
    # it. Taking a pin off and back within the window changed nothing in
    # run 21, whose first such route left the 18 new nets of the earlier
    # sessions open.
    set held {}
    foreach name $listed {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                lappend held $iterm $net
                break
            }
        }
    }
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    foreach {iterm net} $held { $iterm connect $net }
    puts "eco_routed: [expr {[llength $held] / 2}] listed nets marked for the global router"
}

if {$repair} {
    # The flow bars every *xp* cell, the kit's hold buffers among them.
    set hold_buffers [get_lib_cells */HB?xp67_ASAP7_75t_L]
    if {$corner eq "slow"} {
        if {$slew_misses} {
            repair_design -slew_margin [expr {100.0 * (320 - $slew_limit) / 320}] -cap_margin 10 -verbose
        }
        if {[llength $setup_misses]} {
            repair_timing -setup -setup_margin $setup_repair_margin -verbose
        }
    }
    if {[llength $hold_misses]} {
        unset_dont_use $hold_buffers
        repair_timing -hold -hold_margin $hold_repair_margin -setup_margin 0 -verbose
        set_dont_use $hold_buffers
    }
}

# Unchanged cells are locked around legalization, so only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
            && [footprint [lindex [dict get $cells_before $name] 0]] eq [footprint [[$inst getMaster] getName]]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed, or that reach a new, moved or resized cell
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master place
        if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $place eq [$inst getLocation]} continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set touched [dict keys $touched]
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_routed: $changed_cells cells new, moved or resized, wires of [llength $touched] nets removed"
if {[llength $hold_misses] + [llength $setup_misses] > 0 && [llength $touched] == 0} {
    error "eco_routed: endpoints below the margin and repair changed no net"
}

# Nets listed by earlier sessions and still present
set pending $touched
foreach name $listed {
    if {[$block findNet $name] ne "NULL" && $name ni $pending} { lappend pending $name }
}

if {$route eq "0"} {
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block eco_routed_nets $pending
    } else {
        $property setValue $pending
    }
    write_db $::env(ECO_OUT)
    puts "eco_routed: [llength $pending] nets listed for the routing session"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    exit
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
if {$property ne "NULL"} { odb::dbProperty_destroy $property }
puts "eco_routed: routing [llength $pending] nets"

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

# Every signal net with two or more pins must have wires now.
set open {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend open [$net getName] }
}
if {[llength $open]} {
    error "eco_routed: [llength $open] nets without wires after routing: [lrange $open 0 9]"
}
filler_placement $::env(FILL_CELLS)
global_connect

# The database is written before the extraction, which drops the router's
# patches (flow/eco.tcl).
write_db $::env(ECO_OUT)
extract_routed $::env(ECO_OUT_SPEF)
puts "eco_routed: after, $corner corner, [file tail $::env(ECO_SDC)]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -digits 1 -format end
