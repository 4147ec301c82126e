# ============================================================================
# hold_classes.tcl  Hold endpoints and worst path by class
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] hold_class.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {message} {
    puts "hold_classes: FAIL, $message"
    exit 1
}

set db_file [setting REPORT_DB ""]
set sdc     [setting REPORT_SDC constraints/rxdsp_flow.sdc]
set spef    [setting REPORT_SPEF ""]
set margin  [setting HOLD_MARGIN 10]
foreach file [concat [list $db_file $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {$file eq "" || ![file readable $file]} { fail "input '$file' cannot be read" }
}
if {[llength $::env(CORNERS)] != 1} { fail "load one corner, not $::env(CORNERS)" }

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics
if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from [file tail $spef]"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Endpoints below the margin
# ----------------------------------------------------------------------------
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]

array set count {}
array set worst {}
foreach class $order { set count($class) 0 }

# The path ends are read before any other query, which frees them.
set found [lmap end $ends {list [get_property $end endpoint] [get_property $end startpoint] [get_property $end slack]}]
foreach item $found {
    lassign $item pin start slack
    set class [endpoint_class $pin]
    incr count($class)
    if {[info exists worst($class)] && [lindex $worst($class) 0] <= $slack} continue

    unset -nocomplain start_clock end_clock
    if {![get_property $start is_port]} {
        set start_clock [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
    }
    if {![get_property $pin is_port]} {
        set end_clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
    }
    set from [expr {[info exists start_clock] && [llength $start_clock] == 1 ? [clock_of $start_clock] : "port"}]
    set to   [expr {[info exists end_clock] && [llength $end_clock] == 1 ? [clock_of $end_clock] : "port"}]
    set worst($class) [list $slack [get_full_name $start] [get_full_name $pin] $from $to]
}

puts [format "hold_classes: %s, constraints %s, corner %s, parasitics %s, margin %s ps" \
    [file tail $db_file] [file tail $sdc] $::env(CORNERS) $parasitics $margin]
puts [format "%-28s %9s %9s" class endpoints "worst ps"]
set total 0
foreach class $order {
    incr total $count($class)
    if {![info exists worst($class)]} {
        puts [format "%-28s %9d %9s" $titles($class) 0 -]
        continue
    }
    lassign $worst($class) slack
    puts [format "%-28s %9d %9.1f" $titles($class) $count($class) $slack]
}
puts [format "%-28s %9d" total $total]
foreach class $order {
    if {![info exists worst($class)]} continue
    lassign $worst($class) slack start end from to
    puts "WORST $class: $start ($from) -> $end ($to)"
}
puts "hold_classes: $total endpoints below $margin ps"
exit 0
