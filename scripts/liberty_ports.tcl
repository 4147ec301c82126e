# ============================================================================
# liberty_ports.tcl  Liberty port arcs against the full routed timing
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
    out "liberty_ports: $passed passed, $failed failed"
    if {$::report_handle ne ""} { close $::report_handle }
    exit [expr {$failed > 0}]
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Each group is checked on its setup and hold arcs (inputs), on its
# clock-to-output arcs (outputs) or on the arcs and generated_clock group of
# a forwarded clock (clock). Every arc is related to the clock pin of the
# group, whose clock carries the pin's name. apb_pprot is read by no
# register.
set groups {
    rx_sample  input   clk_rx  {rx_sample[*]}
    mac_       input   fr_clk  {mac_ann_valid mac_ann_onu[*] mac_ann_offset[*]}
    mac_ready  output  fr_clk  {mac_ann_ready}
    fr_        output  fr_clk  {fr_data[*] fr_valid fr_burst_start fr_burst_end}
    fe_        output  fe_clk  {fe_phase[*] fe_gain[*]}
    apb_in     input   pclk    {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}
    apb_out    output  pclk    {apb_prdata[*] apb_pready apb_pslverr}
    fr_clk     clock   clk_rx  {fr_clk}
    fe_clk     clock   clk_rx  {fe_clk}
}

# The pass bound. write_timing_model sets the SDC's derates aside while it
# writes, so every arc is nominal. The top puts the derate back on a delay
# arc but never on a setup or hold arc, so a check arc may differ from the
# full timing by the derate on the block's own clock and data delay. Of the
# arcs that make views adds for the forwarded clocks, a check arc is the
# derated figure and a data arc lies midway between the derated early and
# late figures. The views also see an ideal edge at each input pin, where
# the full timing has the BUFx4 edge of the SDC, and no arc of the views
# depends on the edge at its input. On run 6 at SS the BUFx4 edge at the
# pclk pin moved the clock-to-output by 8 to 10 ps, so 15 ps is allowed for
# each pin of an arc: the data and clock pins of a check, the clock pin of a
# delay arc.
set edge_allowance 15.0

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Arcs as {port {related_pin timing_type} {table_kind {index values}}} and
# generated clocks as {clock_pin {master_pin pin divided_by ratio}}.
# write_timing_model gives one group a line, so the file is read line by
# line, and a table of more than one dimension is refused.
proc read_liberty_arcs {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {library\s*\(\s*(\S+?)\s*\)} $text -> library]} { error "$file is no Liberty library" }
    set arcs [dict create]
    set capacitance [dict create]
    set generated [dict create]
    set pin ""
    set kind ""
    set clock ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
            set clock ""
        } elseif {[regexp {^generated_clock\(([^)]*)\) \{$} $line -> clock]} {
            dict set generated $clock {}
        } elseif {$clock ne "" && [regexp {^(clock_pin|master_pin|divided_by) : "?([^";]+)"?;$} $line -> attribute value]} {
            dict set generated $clock $attribute $value
        } elseif {[regexp {^capacitance : ([-0-9.eE+]+);} $line -> value] && $pin ne ""} {
            dict set capacitance $pin $value
        } elseif {$line eq "timing() \{"} {
            set related ""
            set type ""
        } elseif {[regexp {^related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^(\w+)\([^)]*\) \{$} $line -> group]} {
            if {$group eq "bus"} { set pin "" }
            set clock ""
            set kind [expr {$group in {rise_constraint fall_constraint cell_rise cell_fall} ? $group : ""}]
            set index {}
        } elseif {[regexp {^index_1\("([^"]*)"\);$} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^values\(} $line]} {
            if {![regexp {^values\("([^"]*)"\);$} $line -> numbers]} { error "$file: a table of $pin is not one-dimensional" }
            if {$kind eq ""} continue
            if {$type eq "" || ($related eq "" && ![string match *_clock_tree_path $type])} {
                error "$file: a timing group of $pin has no related_pin or timing_type"
            }
            dict set arcs $pin [list $related $type] $kind [list $index [split [string map {" " ""} $numbers] ,]]
        }
    }
    if {![dict size $capacitance]} { error "$file has no pins" }
    set clocks [dict create]
    dict for {name attributes} $generated {
        if {![dict exists $attributes clock_pin]} { error "$file: generated_clock $name has no clock_pin" }
        dict set clocks [dict get $attributes clock_pin] [dict remove $attributes clock_pin]
    }
    return [list $library $arcs $capacitance $clocks]
}

# A table at one load, linear between points and beyond the ends
proc table_value {table load} {
    lassign $table index numbers
    if {![llength $index]} { return [lindex $numbers 0] }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $numbers $i]
    set y1 [lindex $numbers [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# ----------------------------------------------------------------------------
# Design, corner and parasitics
# ----------------------------------------------------------------------------
if {[catch {
    if {[llength $::env(CORNERS)] != 1} {
        error "load one corner, not [llength $::env(CORNERS)] ($::env(CORNERS))"
    }
    set check_corner $::env(CORNERS)
    set report_file [setting LIBERTY_REPORT [file join $::env(OBJECTS_DIR) liberty_ports_$check_corner.txt]]
    file mkdir [file dirname $report_file]
    set report_handle [open $report_file w]
    fconfigure $report_handle -buffering line

    set db_file [setting LIBERTY_DB ""]
    set sdc     [setting LIBERTY_SDC constraints/rxdsp_func.sdc]
    set spef    [setting LIBERTY_SPEF ""]
    set lib     [setting LIBERTY_FILE ""]
    foreach file [list $db_file $sdc $spef $lib] {
        if {$file eq "" || ![file readable $file]} { error "input '$file' cannot be read" }
    }
    lassign [read_liberty_arcs $lib] library arcs pin_capacitance generated_clocks

    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $db_file
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $spef
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
} error]} {
    result 0 read "cannot read the inputs: $error"
    finish
}

out "Liberty port check of rxdsp"
out ""
out [format "%-12s %s" Liberty "$lib ($library)"]
out [format "%-12s %s" Design $db_file]
out [format "%-12s %s" Corner $check_corner]
out [format "%-12s %s" Constraints $sdc]
out [format "%-12s %s" Parasitics $spef]

# Loads and the global cell derate, as the timer holds them
set written [file join $::env(OBJECTS_DIR) liberty_ports_[pid].sdc]
write_sdc $written
set handle [open $written]
set held [string map [list "\\\n" " "] [read $handle]]
close $handle
file delete $written
set loads [dict create]
foreach {all load port} [regexp -all -inline -line {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $held] {
    dict set loads $port $load
}
set derate [dict create early 1.0 late 1.0]
foreach {all side factor} [regexp -all -inline -line {^set_timing_derate (?:-cell_delay )?-(early|late) ([0-9.]+)$} $held] {
    dict set derate $side $factor
}
out [format "%-12s %s" Derates "cell delay [dict get $derate early] early, [dict get $derate late] late, applied to delay arcs only"]
out ""

# ----------------------------------------------------------------------------
# Full timing of each port
# ----------------------------------------------------------------------------
proc pin_vertex {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "no pin $name" }
    return [lindex [$pin vertices] 0]
}

# Arrival of a pin's own clock at the pin, in ps after the clock's edge. The
# worst-arrival query finds nothing for a generated clock on an output, so
# the pin's paths are searched.
proc clock_at_pin {name rf side} {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL"} { error "no clock is named after the pin $name" }
    set mark [expr {$rf eq "rise" ? "^" : "v"}]
    set worst ""
    set iterator [[pin_vertex $name] path_iterator $rf $side]
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> owner owner_mark]} continue
        if {$owner ne $name || $owner_mark ne $mark} continue
        set value [expr {[$path arrival] * 1e12}]
        if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} { set worst $value }
    }
    $iterator finish
    if {$worst eq ""} { error "$name has no $rf $side arrival of its clock" }
    return [expr {$worst - [$clock time $rf] * 1e12}]
}

# Path ends of one port and data transition, read out at once because later
# queries can free them. Arrivals are the path's own, counted from the first
# edge of its launch clock, without the cycle that a check adds. Inputs give
# {role data_arrival margin start_arrival clock edge edge_time clock_delay},
# outputs {role data_arrival clock edge}.
proc port_ends {direction port rf} {
    set found {}
    set side [expr {$direction eq "input" ? "-${rf}_from" : "-${rf}_to"}]
    foreach delay {max min} {
        set role [expr {$delay eq "max" ? "setup" : "hold"}]
        foreach end [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            if {$direction eq "input"} {
                if {![$end is_check] || [$end is_path_delay]} continue
                set edge [$end target_clk_edge]
                set path [$end path]
                lappend found [list $role [expr {[$path arrival] * 1e12}] [expr {[$end margin] * 1e12}] \
                    [expr {[[$path start_path] arrival] * 1e12}] [get_name [$edge clock]] \
                    [expr {[$edge transition] eq "^" ? "rise" : "fall"}] [expr {[$edge time] * 1e12}] \
                    [expr {[$end target_clk_delay] * 1e12}]]
            } else {
                if {![$end is_output_delay]} continue
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [[$end path] tag] -> clock mark]} {
                    error "$port: launch clock not found"
                }
                lappend found [list $role [expr {[[$end path] arrival] * 1e12}] $clock \
                    [expr {$mark eq "^" ? "rise" : "fall"}]]
            }
        }
    }
    return $found
}

# Figures as the Liberty states them, from the reference clock pin at its
# edge: setup = data - clock + setup time, hold = clock - data + hold time,
# clock-to-output = output arrival - clock arrival at the clock pin, and the
# latency of a forwarded clock = its arrival at its pin - the master clock's
# rising edge at the master pin.
proc flat_figures {direction port reference} {
    set figures {}
    foreach rf {rise fall} {
        if {$direction eq "clock"} {
            foreach role {setup hold} side {max min} {
                set value [expr {[clock_at_pin $port $rf $side] - [clock_at_pin $reference rise $side]}]
                lappend figures [list $role $rf $reference rise $value $value]
            }
            continue
        }
        foreach entry [port_ends $direction $port $rf] {
            if {$direction eq "input"} {
                lassign $entry role data_arrival margin start_arrival clock edge edge_time clock_delay
                set side [expr {$role eq "setup" ? "min" : "max"}]
                set data [expr {$data_arrival - $start_arrival}]
                set inside [expr {$clock_delay - [clock_at_pin $reference $edge $side]}]
                set value [expr {$role eq "setup" ? $data - $inside + $margin : $inside - $data + $margin}]
                lappend figures [list $role $rf $reference $edge $value [expr {abs($data) + abs($inside)}]]
            } else {
                lassign $entry role data_arrival clock edge
                set side [expr {$role eq "setup" ? "max" : "min"}]
                set edge_time [expr {[[sta::find_clock $clock] time $edge] * 1e12}]
                set value [expr {$data_arrival - $edge_time - [clock_at_pin $reference $edge $side]}]
                lappend figures [list $role $rf $reference $edge $value $value]
            }
        }
    }
    return $figures
}

# ----------------------------------------------------------------------------
# Comparison per port group
# ----------------------------------------------------------------------------
out [format "%-10s %-6s %-16s %6s %21s %21s %19s %9s" group check arc ports "Liberty (ps)" "full timing (ps)" "difference (ps)" "bound"]
set details {}
foreach {group direction reference patterns} $groups {
    set ports [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
    if {![llength $ports]} {
        result 0 $group "no port matches $patterns"
        continue
    }
    array unset rows
    set missing {}
    set untimed {}
    foreach port $ports {
        if {[catch {set figures [flat_figures $direction $port $reference]} error]} {
            lappend untimed "$port ($error)"
            continue
        }
        if {![llength $figures]} {
            lappend untimed $port
            continue
        }
        foreach figure $figures {
            lassign $figure role rf clock_port edge flat inside
            set type [expr {$direction eq "input" ? "${role}_[expr {$edge eq "rise" ? "rising" : "falling"}]" : "[expr {$edge eq "rise" ? "rising" : "falling"}]_edge"}]
            set key [list $clock_port $type]
            set kind [expr {$direction eq "input" ? "${rf}_constraint" : "cell_$rf"}]
            if {![dict exists $arcs $port $key $kind]} {
                lappend missing "$port $type $rf from $clock_port"
                continue
            }
            set table [dict get $arcs $port $key $kind]
            if {$direction eq "input"} {
                set liberty [table_value $table 0]
                set bound [expr {(max([dict get $derate late] - 1, 1 - [dict get $derate early])) * $inside + 2 * $::edge_allowance}]
            } else {
                # The Liberty's table counts the load on the pin, which is its
                # own net (the pin capacitance) and the SDC load.
                set load [expr {[dict get $pin_capacitance $port] + [dict get $loads $port]}]
                set liberty [expr {[table_value $table $load] * [dict get $derate [expr {$role eq "setup" ? "late" : "early"}]]}]
                set bound $::edge_allowance
            }
            set difference [expr {$liberty - $flat}]
            set check [expr {$direction eq "input" ? $role : ($role eq "setup" ? "max" : "min")}]
            lappend rows($check,$clock_port,$type) [list $port $liberty $flat $difference $bound]
            lappend details [format "  %-10s %-22s %-5s %-26s %10.1f %10.1f %+8.1f %7.1f" $group $port $check \
                "$type $rf $clock_port" $liberty $flat $difference $bound]
        }
    }

    set over {}
    foreach name [lsort [array names rows]] {
        lassign [split $name ,] check clock_port type
        set entries $rows($name)
        set libs  [lmap entry $entries {lindex $entry 1}]
        set flats [lmap entry $entries {lindex $entry 2}]
        set diffs [lmap entry $entries {lindex $entry 3}]
        set count [llength [lsort -unique [lmap entry $entries {lindex $entry 0}]]]
        set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {list [expr {abs([lindex $entry 3]) - [lindex $entry 4]}] [lindex $entry 4]}]] 0]
        out [format "%-10s %-6s %-16s %6d %9.1f to %9.1f %9.1f to %9.1f %+8.1f to %+8.1f %9.1f" $group $check \
            "$type $clock_port" $count [tcl::mathfunc::min {*}$libs] [tcl::mathfunc::max {*}$libs] \
            [tcl::mathfunc::min {*}$flats] [tcl::mathfunc::max {*}$flats] \
            [tcl::mathfunc::min {*}$diffs] [tcl::mathfunc::max {*}$diffs] [lindex $worst 1]]
        foreach entry $entries {
            lassign $entry port liberty flat difference bound
            if {abs($difference) > $bound} { lappend over [format "%s %s %+.1f ps against %.1f" $port $check $difference $bound] }
        }
    }
    # A forwarded clock also needs its generated_clock group, so that the top
    # can take its waveform from the master pin.
    set problems {}
    set note ""
    if {$direction eq "clock"} {
        foreach port $ports {
            if {[sta::find_clock $port] eq "NULL" || [sta::find_clock $reference] eq "NULL"} {
                lappend problems "no clock $port or $reference in the constraints"
                continue
            }
            set ratio [expr {[[sta::find_clock $port] period] / [[sta::find_clock $reference] period]}]
            set note ", $reference divided by [format %.6g $ratio]"
            if {![dict exists $generated_clocks $port]} {
                lappend problems "no generated_clock group on $port"
                continue
            }
            set clock [dict get $generated_clocks $port]
            if {![dict exists $clock master_pin] || [dict get $clock master_pin] ne $reference} {
                lappend problems "the generated_clock group on $port is not mastered by $reference"
            }
            if {![dict exists $clock divided_by] || ![string is integer -strict [dict get $clock divided_by]]
                || abs([dict get $clock divided_by] - $ratio) > 1e-6} {
                lappend problems "the generated_clock group on $port does not divide by [format %.6g $ratio]"
            }
        }
    }
    if {[llength $untimed]} { lappend problems "[llength $untimed] ports without a timed path, such as [lrange $untimed 0 1]" }
    if {[llength $missing]} { lappend problems "[llength $missing] arcs missing from the Liberty, such as [lrange $missing 0 1]" }
    if {[llength $over]} { lappend problems "[llength $over] arcs over their bound, such as [lrange $over 0 1]" }
    if {[llength $problems]} {
        result 0 $group "[join $problems {; }]"
    } else {
        result 1 $group "every arc of [llength $ports] ports within its bound$note"
    }
}

out ""
out "Arcs by port: group, port, check, arc, Liberty, full timing, difference, bound (ps)"
foreach line $details { out $line }
out ""
finish
