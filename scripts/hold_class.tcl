# ============================================================================
# hold_class.tcl  Class of a hold endpoint, shared by the hold reports
# ============================================================================
# Functional clock of a register clock pin, or "" where none or several
proc clock_of {pin} {
    set clocks [lsearch -all -inline -not [lmap clock [get_property $pin clocks] {get_name $clock}] scan_clk]
    expr {[llength $clocks] == 1 ? [lindex $clocks 0] : ""}
}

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
