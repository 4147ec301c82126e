# ============================================================================
# setup_classes.tcl  Worst setup path per class and clock pair
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set db_file [setting REPORT_DB ""]
set spef    [setting REPORT_SPEF ""]
set sdc     [setting REPORT_SDC constraints/rxdsp_func.sdc]
foreach file [list $db_file $spef $sdc] {
    if {$file eq "" || ![file readable $file]} {
        puts "setup_classes: FAIL, input '$file' cannot be read"
        exit 1
    }
}
if {[llength $::env(CORNERS)] != 1} {
    puts "setup_classes: FAIL, load one corner, not $::env(CORNERS)"
    exit 1
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Class of a path
# ----------------------------------------------------------------------------
# By the unit of the endpoint, with ports, SRAMs and clock crossings first.
proc path_class {start end} {
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    if {[get_property $start is_port] || [get_property $end is_port]} { return ports }
    foreach pin [list $start $end] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { return SRAM }
    }
    foreach {pattern class} {
        u_ffe*    filter
        u_align*  filter
        u_slicer* "slicer and threshold loop"
        u_adapt*  adaptation
        u_eyemon* "eye monitor"
        u_capture* capture
        u_gearbox* gearbox
        u_burst*  "burst controller"
        u_regs*   "registers and APB"
        u_apb*    "registers and APB"
        u_clkrst* "clocks and reset"
    } {
        if {[string match $pattern $end_name]} { return $class }
    }
    return other
}

array set worst {}
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    incr count
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set launch  [get_property [get_property $path startpoint_clock] full_name]
    set capture [get_property [get_property $path endpoint_clock] full_name]
    set class [path_class $start $end]
    if {$launch ne $capture} { set class "crossing $launch to $capture" }
    set key "$class|$launch>$capture"
    set slack [get_property $path slack]
    if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
        set worst($key) [list $slack [get_full_name $start] [get_full_name $end]]
    }
}
if {$count == 0} {
    puts "setup_classes: FAIL, no path found"
    exit 1
}

puts "setup_classes: $db_file, corner $::env(CORNERS), $count endpoints"
puts [format "%-34s %-20s %10s  %s" class clocks "slack (ps)" "startpoint > endpoint"]
foreach key [lsort -command {apply {{a b} {
        expr {[lindex $::worst($a) 0] < [lindex $::worst($b) 0] ? -1 : 1}}}} [array names worst]] {
    lassign [split $key |] class clocks
    lassign $worst($key) slack start end
    puts [format "%-34s %-20s %10.1f  %s > %s" $class $clocks $slack $start $end]
}
puts "setup_classes: done"
exit 0
