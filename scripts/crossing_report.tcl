# ============================================================================
# crossing_report.tcl  Crossings between clk_rx and its divided clocks
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl

set failed 0
set passed 0
set report_handle ""

proc out {line} {
    puts $line
    if {$::report_handle ne ""} { puts $::report_handle $line }
}

proc result {ok item message} {
    global failed passed
    if {$ok} {
        incr passed
        out "PASS $item: $message"
    } else {
        incr failed
        out "FAIL $item: $message"
    }
}

proc finish {} {
    global failed passed
    out "crossing_report: $passed passed, $failed failed"
    if {$::report_handle ne ""} { close $::report_handle }
    exit [expr {$failed > 0}]
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set domains {clk_rx clk_div2 clk_div4}
set period  {clk_rx 803.755 clk_div2 1607.51 clk_div4 3215.02}

# ----------------------------------------------------------------------------
# Crossing groups
# ----------------------------------------------------------------------------
# Each row is a crossing register group, its launch and capture clocks, and
# its capture registers, named without bit indices or the synthesis suffix.
# A crossing flop that no row names is an error, and so is a name that
# matches no crossing flop.
set groups {
    "capture write data"                             clk_rx    clk_div2  {u_capture.u_bank?_mem.wdata_q}
    "error bus"                                      clk_rx    clk_div2  {u_adapt.word_error u_adapt.word_hi
                                                                          u_adapt.word_lo u_adapt.word_sign}
    "taps"                                           clk_div2  clk_rx    {u_ffe.taps_received}
    "gearbox word and flags"                         clk_rx    clk_div4  {u_gearbox.fr_data u_gearbox.fr_valid
                                                                          u_gearbox.fr_burst_start
                                                                          u_gearbox.fr_burst_end}
    "shadow presets, burst controls"                 clk_div4  clk_rx    {u_slicer.shadow_hi u_slicer.shadow_lo
                                                                          u_slicer.load_rx u_slicer.switch_rx
                                                                          u_slicer.close_rx u_gearbox.start_seen}
    "shadow presets, burst controls"                 clk_div4  clk_div2  {u_adapt.shadow_taps u_adapt.shadow_gain
                                                                          u_adapt.shadow_phase u_adapt.load_div2
                                                                          u_adapt.switch_first u_capture.at_burst_div2}
    "converged values, statistics, loss of signal"   clk_rx    clk_div4  {u_burst.wb_th_hi u_burst.wb_th_lo
                                                                          u_burst.los_seen}
    "converged values, statistics, loss of signal"   clk_div2  clk_div4  {u_burst.wb_taps u_burst.wb_gain
                                                                          u_burst.wb_phase}
    "phase and gain codes"                           clk_div2  clk_div4  {u_adapt.code_phase u_adapt.code_gain}
    "eye compare counts"                             clk_rx    clk_div4  {u_eyemon.upper_total_div4
                                                                          u_eyemon.lower_total_div4
                                                                          u_eyemon.result_toggle_div4
                                                                          u_eyemon.u_upper_mem.wdata_q
                                                                          u_eyemon.u_lower_mem.wdata_q}
    "capture read address and data"                  clk_div4  clk_div2  {u_capture.read_addr_div2
                                                                          u_capture.read_bank_div2
                                                                          u_capture.read_toggle_div2}
    "capture read address and data"                  clk_div2  clk_div4  {u_capture.rd_data u_capture.armed
                                                                          u_capture.busy u_capture.done
                                                                          u_capture.read_done_div4}
    "register settings"                              clk_div4  clk_rx    {u_slicer.enable_rx u_slicer.los_count_rx
                                                                          u_slicer.preamble_rx u_slicer.step_rx
                                                                          u_eyemon.dwell_rx u_eyemon.sweep_toggle_rx}
    "register settings"                              clk_div4  clk_div2  {u_adapt.gain_enable_div2
                                                                          u_adapt.gain_step_div2
                                                                          u_adapt.lms_enable_div2
                                                                          u_adapt.lms_step_div2 u_adapt.ph_enable_div2
                                                                          u_adapt.ph_step_div2 u_adapt.preamble_div2
                                                                          u_capture.trigger_toggle_div2
                                                                          u_capture.rearm_toggle_div2}
    "reset request"                                  clk_rx    clk_div2  {u_clkrst.rst_div2}
    "reset request"                                  clk_rx    clk_div4  {u_clkrst.rst_div4 u_burst.fe_gain
                                                                          u_burst.fe_phase u_burst.mac_ann_ready}
    "reset handshake"                                clk_div4  clk_rx    {u_clkrst.ack_seen_q u_clkrst.request_seen_q}
    "loss of signal to adapt"                        clk_rx    clk_div2  {u_adapt.los_div2}
    "capture start"                                  clk_rx    clk_div2  {u_capture.start_div2}
    "capture staging enable"                         clk_div2  clk_rx    {u_capture.staging_enable}
}

# A self-test leaves one group out, so its flops are reported as unlisted.
set omitted [setting CROSSING_OMIT_GROUP ""]

proc register_base {name} {
    regsub {\$.*$} [regsub -all {\\?\[[0-9]+\\?\]} $name ""] "" base
    return $base
}

proc group_of {launch capture register} {
    set base [register_base $register]
    foreach {label from to patterns} $::groups {
        if {$from ne $launch || $to ne $capture || $label eq $::omitted} continue
        foreach pattern $patterns {
            if {[string match $pattern $base]} { return [list $label $from $to $pattern] }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Design, corner and parasitics
# ----------------------------------------------------------------------------
proc detail_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

if {[catch {
    if {[llength $::env(CORNERS)] != 1} {
        error "load one corner, not [llength $::env(CORNERS)] ($::env(CORNERS))"
    }
    set report_corner $::env(CORNERS)
    set report_file [setting REPORT_FILE [file join $::env(OBJECTS_DIR) crossing_report_$report_corner.txt]]
    file mkdir [file dirname $report_file]
    set report_handle [open $report_file w]
    fconfigure $report_handle -buffering line

    set db_file [setting REPORT_DB ""]
    set sdc     [setting REPORT_SDC constraints/rxdsp_func.sdc]
    set spef    [setting REPORT_SPEF ""]
    set early   [setting REPORT_EARLY 0]
    foreach file [concat [list $db_file $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
        if {$file eq "" || ![file readable $file]} { error "input '$file' cannot be read" }
    }

    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $db_file
    set ::clock_tree_built 1
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5

    # Parasitics
    set estimated 0
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "read from $spef"
    } elseif {[detail_routed]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set extracted [file join $::env(OBJECTS_DIR) crossing_report_[pid].spef]
        write_spef $extracted
        read_spef $extracted
        file delete $extracted
        set parasitics "extracted from the routed wires"
    } elseif {$early} {
        set estimated 1
        if {[grt::have_routes]} {
            estimate_parasitics -global_routing
            set parasitics "estimated from global routes (early)"
        } else {
            estimate_parasitics -placement
            set parasitics "estimated from placement (early)"
        }
    } else {
        error "$db_file has no routed wires and no SPEF is given (REPORT_EARLY=1 accepts estimates)"
    }

    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
} error]} {
    result 0 read "cannot read the design: $error"
    finish
}

out "Crossing report of rxdsp"
out ""
out [format "%-12s %s" Design $db_file]
out [format "%-12s %s" Corner $report_corner]
out [format "%-12s %s" Constraints $sdc]
out [format "%-12s %s" Parasitics $parasitics]
out ""
if {$estimated} { out "NOTE parasitics: estimates, so these are early figures and no result for the routed design" }
if {$omitted ne ""} { out "NOTE groups: group '$omitted' left out for a self-test" }

# A driver without parasitics would be timed with no wire. Outputs that
# drive nothing (unused QN pins, dummy clock loads) have none to extract.
tee -quiet -variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\s*(.*?)\s*Found \d+ partially} $annotation -> unannotated listed]} {
    result 0 read "parasitic annotation not reported: [string range [string trim $annotation] 0 200]"
    finish
}
set loaded {}
foreach name [split [string trim $listed] "\n"] {
    set name [string trim $name]
    if {[llength [set pin [get_pins -quiet $name]]]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        lappend loaded $name
        continue
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
    }
}
if {!$estimated} {
    result [expr {[llength $loaded] == 0}] read \
        "[llength $loaded] driven nets without parasitics ([expr {$unannotated - [llength $loaded]}] open outputs aside) [lrange $loaded 0 4]"
}

set missing {}
foreach clock $domains { if {[llength [get_clocks -quiet $clock]] == 0} { lappend missing $clock } }
if {[llength $missing]} {
    result 0 read "clocks $missing are not defined by $sdc"
    finish
}

# ----------------------------------------------------------------------------
# Exceptions and clock groups
# ----------------------------------------------------------------------------
# The constraints as the timer holds them are written out and every path
# exception and clock group is read back. One that can reach a path between
# two of the three clocks fails, whatever its kind.

# Top-level words of a command, keeping [...] and {...} whole
proc command_words {line} {
    set words {}
    set word ""
    set depth 0
    foreach char [split $line ""] {
        if {$char in {"\[" "\{"}} { incr depth }
        if {$char in {"\]" "\}"}} { incr depth -1 }
        if {$depth == 0 && [string is space $char]} {
            if {$word ne ""} { lappend words $word }
            set word ""
        } else {
            append word $char
        }
    }
    if {$word ne ""} { lappend words $word }
    return $words
}

# Clocks of the three that a pin or cell list touches. A register is taken
# by its clock pin, whichever of its pins is named. Any other pin can lie on
# a path of any clock.
proc object_clocks {kind names} {
    set found {}
    set cells [expr {$kind eq "cells" ? [get_cells $names] : [get_cells -of_objects [get_pins $names]]}]
    foreach cell $cells {
        set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
        if {[llength $clock_pins] == 0} { return $::domains }
        foreach pin $clock_pins {
            lappend found {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
        }
    }
    return $found
}

# The three clocks' names that one side (from or to) of an exception can
# start or end at; all three when the side is not given.
proc side_clocks {words side} {
    set found {}
    set given 0
    foreach option [lrange $words 0 end-1] value [lrange $words 1 end] {
        if {![regexp "^-(rise_|fall_)?$side\$" $option]} continue
        set given 1
        foreach {all kind names} [regexp -all -inline {get_(clocks|pins|cells|ports)\s+(?:-\S+\s+)*(\{[^\}]*\}|[^\s\]]+)\]} $value] {
            set names [string trim $names "{}"]
            if {$kind eq "clocks"} {
                lappend found {*}[lmap clock [get_clocks $names] {get_name $clock}]
            } elseif {$kind in {pins cells}} {
                lappend found {*}[object_clocks $kind $names]
            }
        }
    }
    if {!$given} { return $::domains }
    return [lsort -unique [lmap name $found {expr {$name in $::domains ? $name : [continue]}}]]
}

# Clocks of each -group, as names
proc clock_group_members {words} {
    set members {}
    foreach option [lrange $words 1 end-1] group [lrange $words 2 end] {
        if {$option ne "-group"} continue
        set names [regexp -all -inline {[^\s\[\]\{\}]+} [regsub -all {get_clocks} $group " "]]
        lappend members [lmap name $names {expr {$name in $::domains ? $name : [continue]}}]
    }
    return $members
}

set written [file join $::env(OBJECTS_DIR) crossing_report_[pid].sdc]
if {[catch {
    write_sdc $written
    set handle [open $written]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    file delete $written
} error]} {
    result 0 exceptions "cannot write the constraints back: $error"
    finish
}

set touching {}
set exceptions 0
foreach line [split $text "\n"] {
    set words [command_words $line]
    set command [lindex $words 0]
    if {$command in {set_false_path set_multicycle_path set_max_delay set_min_delay}} {
        incr exceptions
        if {[catch {
            set from [side_clocks $words from]
            set to   [side_clocks $words to]
        } error]} {
            lappend touching "unresolved ($error): [string range $line 0 120]"
            continue
        }
        foreach launch $from {
            foreach capture $to {
                if {$launch ne $capture} { lappend touching [string range $line 0 120] }
            }
        }
    } elseif {$command eq "set_clock_groups"} {
        incr exceptions
        # A single group is apart from every other clock; with several, only
        # the listed groups are apart from each other.
        set group_members [clock_group_members $words]
        set holding 0
        set listed {}
        foreach group $group_members {
            if {[llength $group]} { incr holding }
            lappend listed {*}$group
        }
        if {$holding > 1 || ([llength $group_members] == 1 && $holding == 1 && [llength [lsort -unique $listed]] < 3)} {
            lappend touching [string range $line 0 120]
        }
    }
}
set touching [lsort -unique $touching]
result [expr {[llength $touching] == 0}] exceptions \
    "[llength $touching] of $exceptions exceptions and clock groups reach a path between clk_rx, clk_div2 and clk_div4"
foreach line $touching { out "    $line" }

# ----------------------------------------------------------------------------
# Crossing flops from the netlist
# ----------------------------------------------------------------------------
proc active_edge {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    foreach pattern {DFFL* SDFL* DLL*} {
        if {[string match $pattern $master]} { return fall }
    }
    return rise
}

proc latency {pin clock} {
    set edge [active_edge $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL"} { error "[get_full_name $pin] has no arrival" }
    return [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { return "" }
    return [get_name $clocks]
}

# {launch capture launch_flop capture_flop data_pin skew}, scan inputs aside
set crossings {}
set unlisted {}
set unread {}
array set members {}
foreach capture [all_registers -cells] {
    set capture_clock_pin [get_pins -quiet -of_objects $capture -filter "is_register_clock"]
    if {[llength $capture_clock_pin] != 1} continue
    set capture_clock [clock_of $capture_clock_pin]
    if {$capture_clock ni $domains} continue
    set capture_name [get_full_name $capture]
    foreach data [get_pins -of_objects $capture -filter "direction == input"] {
        if {[get_property $data is_register_clock] || [get_property $data lib_pin_name] in {SI SE}} continue
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            set launch_clock [clock_of $start]
            if {$launch_clock ni $domains || $launch_clock eq $capture_clock} continue
            set group [group_of $launch_clock $capture_clock $capture_name]
            if {$group eq ""} {
                lappend unlisted "$launch_clock>$capture_clock [register_base $capture_name]"
                set group [list unlisted $launch_clock $capture_clock ""]
            }
            if {[catch {
                set skew [expr {[latency $capture_clock_pin $capture_clock] - [latency $start $launch_clock]}]
            } error]} {
                lappend unread $error
                set skew nan
            }
            lappend members($group) $capture_name
            lappend crossings [list $launch_clock $capture_clock [get_full_name [get_cells -of_objects $start]] \
                $capture_name [get_full_name $data] $skew [lindex $group 0]]
        }
    }
}
result [expr {[llength $crossings] > 0}] crossings "[llength $crossings] launch and capture flop pairs"
result [expr {[llength $unread] == 0}] read "[llength $unread] crossing flops without a clock arrival [lrange $unread 0 4]"

set unlisted [lsort -unique $unlisted]
result [expr {[llength $unlisted] == 0}] groups \
    "[llength [lsort -unique [lmap entry $crossings {expr {[lindex $entry 6] eq "unlisted" ? [lindex $entry 3] : [continue]}}]]] crossing flops in no crossing group"
foreach entry [lrange $unlisted 0 19] { out "    unlisted $entry" }

# A pattern that matches nothing is a stale name.
set stale {}
foreach {label from to patterns} $groups {
    if {$label eq $omitted} continue
    foreach pattern $patterns {
        if {![info exists members([list $label $from $to $pattern])]} { lappend stale "$from>$to $pattern" }
    }
}
result [expr {[llength $stale] == 0}] groups "[llength $stale] group entries match no crossing flop $stale"

# ----------------------------------------------------------------------------
# Timing of every crossing
# ----------------------------------------------------------------------------
# Each capture pin must end in a setup and a hold check from its launch
# clock, and no path delay may stand in for them.
array set setup {}
array set hold {}
set untimed {}
set timed_pins 0
foreach key [lsort -unique [lmap entry $crossings {list [lindex $entry 0] [lindex $entry 1] [lindex $entry 4] [lindex $entry 6]}]] {
    lassign $key launch capture data label
    incr timed_pins
    set roles {}
    foreach end [find_timing_paths -from [get_clocks $launch] -to [get_pins $data] -path_delay min_max -group_path_count 1] {
        if {![$end is_check] || [$end is_path_delay]} continue
        set role [$end check_role]
        lappend roles $role
        set slack [expr {[$end slack] * 1e12}]
        foreach index [list "$launch $capture $label" "$launch $capture"] {
            if {$role eq "setup" && (![info exists setup($index)] || $slack < $setup($index))} { set setup($index) $slack }
            if {$role eq "hold"  && (![info exists hold($index)]  || $slack < $hold($index))}  { set hold($index) $slack }
        }
    }
    if {"setup" ni $roles || "hold" ni $roles} { lappend untimed "$launch>$capture $data" }
}
result [expr {[llength $untimed] == 0}] timed \
    "[llength $untimed] of $timed_pins crossing pins without a synchronous setup and hold check"
foreach entry [lrange $untimed 0 9] { out "    untimed $entry" }

# Launch to capture edge of the worst setup path
proc relation {launch capture} {
    tee -quiet -variable text [list report_checks -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay max -format full -group_path_count 1 -digits 3]
    set edges [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
    if {[llength $edges] < 4} { error "no path from $launch to $capture" }
    return [expr {[lindex $edges end] - [lindex $edges 1]}]
}

proc stat {values function} {
    set values [lmap value $values {expr {$value eq "nan" ? [continue] : $value}}]
    if {![llength $values]} { return nan }
    return [tcl::mathfunc::$function {*}$values]
}

proc figure {array index} {
    upvar #0 $array values
    expr {[info exists values($index)] ? [format %.1f $values($index)] : "none"}
}

# Worst setup and hold slack over every path from one clock to the other,
# whichever registers or macro pins it ends at
proc pair_worst {launch capture} {
    set worst {}
    foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                     -path_delay min_max -group_path_count 20] {
        if {![$end is_check] || [$end is_path_delay]} continue
        set role [$end check_role]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $worst $role] || $slack < [dict get $worst $role]} { dict set worst $role $slack }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Table per clock pair
# ----------------------------------------------------------------------------
# Skew is the capture latency minus the launch latency, both late.
set present [lsort -unique [lmap entry $crossings {lindex $entry 6}]]
set labels {}
foreach {label from to patterns} $groups {
    if {$label in $present && $label ni $labels} { lappend labels $label }
}
if {"unlisted" in $present} { lappend labels unlisted }
foreach {launch capture} {clk_rx clk_div2 clk_div2 clk_rx clk_rx clk_div4 clk_div4 clk_rx clk_div2 clk_div4 clk_div4 clk_div2} {
    set pair [lmap entry $crossings {expr {[lindex $entry 0] eq $launch && [lindex $entry 1] eq $capture ? $entry : [continue]}}]
    out ""
    out "$launch to $capture"
    if {![llength $pair]} {
        result 0 crossings "no crossing flops from $launch to $capture"
        continue
    }
    if {[catch {set cycle [relation $launch $capture]} error]} {
        set cycle nan
        set shown "none ($error)"
    } else {
        set shown "[format %.3f $cycle] ps"
    }
    out [format "  %-46s %7s %7s %11s %11s %10s %10s" group capture launch "setup (ps)" "hold (ps)" "skew min" "skew max"]
    set rows [lmap label $labels {expr {[lsearch -exact -index 6 $pair $label] >= 0 ? $label : [continue]}}]
    foreach label [concat $rows all] {
        set chosen [expr {$label eq "all" ? $pair : [lmap entry $pair {expr {[lindex $entry 6] eq $label ? $entry : [continue]}}]}]
        set index [expr {$label eq "all" ? "$launch $capture" : "$launch $capture $label"}]
        set skews [lmap entry $chosen {lindex $entry 5}]
        out [format "  %-46s %7d %7d %11s %11s %10.1f %10.1f" $label \
            [llength [lsort -unique [lmap entry $chosen {lindex $entry 3}]]] \
            [llength [lsort -unique [lmap entry $chosen {lindex $entry 2}]]] \
            [figure setup $index] [figure hold $index] [stat $skews min] [stat $skews max]]
    }
    set index "$launch $capture"
    set every [pair_worst $launch $capture]
    foreach role {setup hold} {
        if {[dict exists $every $role]} {
            set every_$role [format %.1f [dict get $every $role]]
        } else {
            set every_$role none
        }
    }
    out [format "  %-46s %7s %7s %11s %11s" "every path" - - $every_setup $every_hold]
    set faster [expr {min([dict get $period $launch], [dict get $period $capture])}]
    out "  setup relation $shown, one [expr {$faster == [dict get $period $launch] ? $launch : $capture}] cycle"
    result [expr {$cycle ne "nan" && abs($cycle - $faster) <= 0.01}] relation \
        [format "%s to %s setup edges %s apart, one cycle of the faster clock is %.3f" $launch $capture $shown $faster]
    result [expr {[info exists setup($index)] && $setup($index) >= 0 && $every_setup ne "none" && $every_setup >= 0}] setup \
        "$launch to $capture worst [figure setup $index] ps at the crossing flops, $every_setup ps over every path at $report_corner"
    result [expr {[info exists hold($index)] && $hold($index) >= 0 && $every_hold ne "none" && $every_hold >= 0}] hold \
        "$launch to $capture worst [figure hold $index] ps at the crossing flops, $every_hold ps over every path at $report_corner"
}

# ----------------------------------------------------------------------------
# Skew per clock pair
# ----------------------------------------------------------------------------
# Both directions of a pair are signed alike, as the second clock's latency
# minus the first one's, so one range covers every crossing flop pair.
out ""
out "Crossing-flop skew per clock pair, second clock's latency minus the first's (ps)"
out [format "  %-24s %7s %9s %9s" pair flops min max]
foreach {first second} {clk_rx clk_div2 clk_rx clk_div4 clk_div2 clk_div4} {
    set flops {}
    set skews {}
    foreach entry $crossings {
        lassign $entry launch capture launch_flop capture_flop data skew
        if {$launch eq $first && $capture eq $second} {
            lappend skews $skew
        } elseif {$launch eq $second && $capture eq $first} {
            lappend skews [expr {$skew eq "nan" ? "nan" : -$skew}]
        } else {
            continue
        }
        lappend flops $launch_flop $capture_flop
    }
    set flops [llength [lsort -unique $flops]]
    if {!$flops} {
        result 0 crossings "no crossing flops between $first and $second"
        continue
    }
    set low  [stat $skews min]
    set high [stat $skews max]
    if {$low eq "nan"} {
        result 0 read "no skew between $first and $second"
        continue
    }
    out [format "  %-24s %7d %+9.1f %+9.1f" "$first and $second" $flops $low $high]
}

# ----------------------------------------------------------------------------
# Paths bounded by set_max_delay
# ----------------------------------------------------------------------------
# These are the asynchronous crossings (pclk and the reset inputs). Each
# set_max_delay that the timer holds is traced to the register or port pairs
# that it bounds, with their worst slack against the bound.

# Startpoints of one data pin that a set_max_delay -from names, as
# {name clock}, with "port" as the clock of an input
proc bounded_starts {data from_kind from_names} {
    set found {}
    foreach start [get_fanin -to $data -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[llength [get_ports -quiet $name]]} {
            if {$from_kind eq "ports" && $name in $from_names} { lappend found [list $name port] }
            continue
        }
        set clock [clock_of $start]
        if {$from_kind eq "clocks" && $clock in $from_names} {
            lappend found [list [register_base [get_full_name [get_cells -of_objects $start]]] $clock]
        }
    }
    return [lsort -unique $found]
}

out ""
out "Paths bounded by set_max_delay: bound (ps), from, its clock, to, its clock, paths, worst slack (ps)"
set bounded_rows 0
foreach line [split $text "\n"] {
    set words [command_words $line]
    if {[lindex $words 0] ne "set_max_delay"} continue
    set bound [lindex $words end]
    set selection {}
    set from_kind ""
    set from_names {}
    foreach option [lrange $words 1 end-2] value [lrange $words 2 end-1] {
        if {![regexp {^-(from|to|through)$} $option]} continue
        lappend selection $option [subst $value]
        if {$option eq "-from" && [regexp {get_(clocks|ports)} $value -> from_kind]} {
            set from_names [regexp -all -inline {[^\s\[\]\{\}]+} [regsub -all {get_(clocks|ports)|list} $value " "]]
        }
    }
    if {![string is double -strict $bound] || $from_kind eq ""} {
        result 0 read "set_max_delay not understood: [string range $line 0 120]"
        continue
    }
    # Clock queries on pins can free the path ends, so each end is read
    # out before any fan-in is traced.
    set ends {}
    foreach end [find_timing_paths {*}$selection -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_path_delay]} continue
        set target [$end target_clk]
        lappend ends [list [get_full_name [$end pin]] [expr {$target eq "NULL" ? "none" : [get_name $target]}] \
            [expr {[$end slack] * 1e12}]]
    }
    array unset bounded
    foreach end $ends {
        lassign $end data to_clock slack
        set data [sta::find_pin $data]
        set to [register_base [get_full_name [get_cells -of_objects $data]]]
        set starts [bounded_starts $data $from_kind $from_names]
        if {![llength $starts]} { set starts [list [list unresolved none]] }
        foreach start $starts {
            set key [concat $start [list $to $to_clock]]
            if {![info exists bounded($key)]} { set bounded($key) [list 0 $slack] }
            lassign $bounded($key) count worst
            set bounded($key) [list [incr count] [expr {min($worst, $slack)}]]
        }
    }
    foreach key [lsort [array names bounded]] {
        lassign $key from from_clock to to_clock
        lassign $bounded($key) count worst
        out [format "  %9.3f %-34s %-8s %-40s %-8s %5d %+10.1f" $bound $from $from_clock $to $to_clock $count $worst]
        incr bounded_rows
        if {$from eq "unresolved"} { result 0 read "a path bounded at $bound ps into $to has no startpoint from [join $from_names]" }
    }
}
result [expr {$bounded_rows > 0}] bounded "$bounded_rows register or port pairs bounded by set_max_delay"

# ----------------------------------------------------------------------------
# Crossing flops by group
# ----------------------------------------------------------------------------
out ""
out "Crossing flops by group: capture flop, skew range (ps), launch flops"
foreach label $labels {
    set chosen [lmap entry $crossings {expr {[lindex $entry 6] eq $label ? $entry : [continue]}}]
    set flops [lsort -dictionary -unique [lmap entry $chosen {lindex $entry 3}]]
    set pairs [lsort -unique [lmap entry $chosen {list [lindex $entry 0] [lindex $entry 1]}]]
    out ""
    out "$label ([join [lmap pair $pairs {join $pair " to "}] ", "]), [llength $flops] flops"
    foreach flop $flops {
        set mine [lmap entry $chosen {expr {[lindex $entry 3] eq $flop ? $entry : [continue]}}]
        set skews [lmap entry $mine {lindex $entry 5}]
        set launches [lsort -unique [lmap entry $mine {lindex $entry 2}]]
        set shown [lrange $launches 0 1]
        if {[llength $launches] > 2} { lappend shown "and [expr {[llength $launches] - 2}] more" }
        out [format "  %-52s %7.1f %7.1f  %s" $flop [stat $skews min] [stat $skews max] [join $shown ", "]]
    }
}
out ""

puts "Report written to $report_file"
finish
