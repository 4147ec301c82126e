# ============================================================================
# hold_buffers.tcl  Hold buffers of a database, counted by class
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set db_file [setting REPORT_DB ""]
set sdc     [setting REPORT_SDC constraints/rxdsp_func.sdc]
foreach file [list $db_file $sdc] {
    if {$file eq "" || ![file readable $file]} {
        puts "hold_buffers: FAIL, input '$file' cannot be read"
        exit 1
    }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc

set block [ord::get_db_block]

# Functional clock of a register clock pin, or "" where none or several
proc clock_of {pin} {
    set clocks [lsearch -all -inline -not [lmap clock [get_property $pin clocks] {get_name $clock}] scan_clk]
    expr {[llength $clocks] == 1 ? [lindex $clocks 0] : ""}
}

proc is_hold_buffer {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

# Sink pins past a chain of hold buffers
proc chain_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[is_hold_buffer [$iterm getInst]]} {
                    lappend queue [$iterm getInst]
                } else {
                    lappend sinks $iterm
                }
            }
            foreach bterm [[$output getNet] getBTerms] {
                lappend sinks $bterm
            }
        }
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Class of each sink
# ----------------------------------------------------------------------------
# A chain is counted in the first class that one of its sinks falls in, in
# the order of the list below.
set order {sram shift into_divided into_rx port memory_out same_clock other}
array set titles {
    sram       "SRAM inputs"
    shift      "shift paths (scan data in)"
    into_divided "clk_rx to a divided clock"
    into_rx    "a divided clock to clk_rx"
    port       "ports"
    memory_out "from SRAM outputs"
    same_clock "within one clock"
    other      "other paths"
}
set family {clk_rx clk_div2 clk_div4}

proc sink_class {iterm} {
    if {[string match *dbBTerm* $iterm]} { return port }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return sram }
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq "SI"} { return shift }
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
        return [endpoint_class $pin]
    }

    # A buffer ahead of logic is judged by the endpoints past that logic
    set best ""
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
        set class [endpoint_class $end]
        if {$best eq "" || [lsearch $::order $class] < [lsearch $::order $best]} { set best $class }
    }
    expr {$best eq "" ? "other" : $best}
}

proc endpoint_class {pin} {
    if {[get_property $pin is_port]} { return port }
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { return sram }
    if {[get_property $pin lib_pin_name] eq "SI"} { return shift }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_pin] != 1} { return other }
    set capture [clock_of $clock_pin]
    if {$capture ni $::family} { return other }
    set class other
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            set class port
            continue
        }
        if {![get_property $start is_register_clock]} continue
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $start]] getMaster] isBlock]} {
            if {$class eq "other"} { set class memory_out }
            continue
        }
        set launch [clock_of $start]
        if {$launch in $::family && $launch ne $capture} {
            return [expr {$capture eq "clk_rx" ? "into_rx" : "into_divided"}]
        }
        if {$launch eq $capture && $class eq "other"} { set class same_clock }
    }
    return $class
}

array set count {}
array set cells {}
foreach class $order { set count($class) 0 }
set total 0
set unknown 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr total
    set classes [lsort -unique [lmap iterm [chain_sinks $inst] {sink_class $iterm}]]
    set chosen ""
    foreach class $order {
        if {$class in $classes} { set chosen $class; break }
    }
    if {$chosen eq ""} {
        incr unknown
        continue
    }
    incr count($chosen)
    dict incr cells($chosen) [[$inst getMaster] getName]
}

puts [format "hold_buffers: %s" $db_file]
puts [format "%-40s %8s" class buffers]
foreach class $order {
    puts [format "%-40s %8d" $titles($class) $count($class)]
}
puts [format "%-40s %8d" total $total]
foreach class $order {
    if {[info exists cells($class)]} { puts "NOTE $class: [dict get $cells($class)]" }
}
if {$unknown > 0 || $total == 0} {
    puts "hold_buffers: FAIL, $total hold buffers, $unknown without a sink"
    exit 1
}
puts "hold_buffers: $total hold buffers counted"
exit 0
