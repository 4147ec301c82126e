# ============================================================================
# eco_vt.tcl  Vt swaps for hold and slew misses left after routing
# ============================================================================
# The ECO routes the design again after its last hold repair, so a few hold
# misses of a picosecond or so can remain. Each is mended by swapping the
# launch register of a divided clock, or in shift of any clock, for its RVT
# twin, which has the same footprint and pins, so no wire changes. Where the
# path starts at a port (scan_in and other inputs in shift), the cells
# between the port and the endpoint are swapped instead. The misses are
# read with the parasitics that the extraction stage wrote from the same
# wires (ECO_SPEF). Run through the flow's run target with ECO_DB, ECO_OUT,
# the fast corner alone and ECO_SDC, one mode a session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)

if {$::env(CORNERS) ne "fast"} {
    error "eco_vt: hold is judged at the fast corner alone, not $::env(CORNERS)"
}
set margin 2.0
set block  [ord::get_db_block]
set swapped {}

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set spef $::env(ECO_SPEF)
if {![file readable $spef]} { error "eco_vt: no parasitics at $spef" }
# The port budgets count from the mean clock arrival of their registers,
# which the SDC measures when it is read, so the parasitics come first.
read_spef $spef
foreach sdc [list $::env(ECO_SDC)] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # OpenSTA passes no edge through a clock gate whose SE or ENA is held at
    # 1, so in shift the flops behind the gates would go untimed here while
    # sign-off times them. The gates' scan enables are held at 0 for this
    # session instead, which passes the clock as in shift.
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} {
        set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    }
    puts "eco_vt: [file tail $sdc]"
    report_worst_slack -min -digits 1

    # The final route can leave a transition a few picoseconds over the
    # fast corner's limit on the long net of a placement buffer (run 19:
    # 11 pins, up to 9 ps over). The driver is swapped for its twin one Vt
    # lower, which has the same footprint, before hold is judged.
    tee -quiet -variable slews { report_check_types -max_slew -violators }
    foreach line [split $slews "\n"] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        if {[$inst getName] in $swapped || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
        if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin] && ![regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin]} continue
        if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
        puts [format "eco_vt: %s %s to %s, slew %s ps at %s (limit %s ps)" [$inst getName] $master $twin $slew $name $limit]
        $inst swapMaster [[ord::get_db] findMaster $twin]
        lappend swapped [$inst getName]
    }

    # A swap changes the slack of its neighbours, so the search is repeated
    # until a round swaps nothing.
    for {set round 0} {$round < 5} {incr round} {
    set before [llength $swapped]
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
            # Every cell between the port and the endpoint, three levels deep
            set pins [list [get_property $path endpoint]]
            for {set level 0} {$level < 3 && [llength $pins]} {incr level} {
                set next {}
                foreach pin $pins {
                    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
                    if {[llength $driver] != 1} continue
                    set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
                    set master [[$inst getMaster] getName]
                    if {[$inst isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
                    if {[regsub {_ASAP7_75t_S?L$} $master _ASAP7_75t_R twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
                        puts [format "eco_vt: %s %s to %s, hold %.1f ps from port %s at %s" [$inst getName] $master $twin \
                            [get_property $path slack] [get_full_name $start] [get_full_name [get_property $path endpoint]]]
                        $inst swapMaster [[ord::get_db] findMaster $twin]
                        lappend swapped [$inst getName]
                    }
                    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
                        set starts [lmap item [get_fanin -to $input -startpoints_only -flat] {get_full_name $item}]
                        if {[get_full_name $start] in $starts} { lappend next $input }
                    }
                }
                set pins $next
            }
            continue
        }
        # In shift every register launches on scan_clk, and a miss there is
        # mended on its launch register too (run 20: a capture staging
        # register to a bank write-data register, 0.8 ps).
        set clock [get_name [get_property $path startpoint_clock]]
        if {$clock ni {clk_div2 clk_div4 scan_clk}} continue
        set inst   [sta::sta_to_db_inst [get_cells -of_objects $start]]
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $master] && ![string match *_ASAP7_75t_SL $master]} continue
        regsub {_ASAP7_75t_S?L$} $master _ASAP7_75t_R twin
        set twin_master [[ord::get_db] findMaster $twin]
        if {$twin_master eq "NULL"} continue
        puts [format "eco_vt: %s %s to %s, hold %.1f ps at %s" [$inst getName] $master $twin \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        $inst swapMaster $twin_master
        lappend swapped [$inst getName]
    }
    if {[llength $swapped] == $before} break
    }
    report_worst_slack -min -digits 1
    report_checks -path_delay min -digits 1 -format end
}

puts "eco_vt: [llength $swapped] cells swapped"
write_db $::env(ECO_OUT)
