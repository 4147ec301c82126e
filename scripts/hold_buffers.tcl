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

source [file join [file dirname [info script]] hold_class.tcl]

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
