# ============================================================================
# write_views.tcl  Liberty and LEF views of the routed block
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {file text} {
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

proc stamp_file {file first_line {comment ""}} {
    set text [read_text $file]
    if {$comment ne "" && ![regsub {\n  comment +: "[^"]*";} $text "\n  comment                        : \"$comment\";" text]} {
        error "$file has no comment attribute"
    }
    write_text $file "$first_line\n$text"
}

# OpenSTA gives a generated clock that is defined on an output port (fr_clk,
# fe_clk) arcs from that port to itself, some of them infinite. An arc from
# a pin to itself has no meaning at the top, so those groups are dropped.
proc indent {line} {
    expr {[string length $line] - [string length [string trimleft $line]]}
}

proc drop_self_arcs {file} {
    set lines [split [read_text $file] "\n"]
    set kept {}
    set group {}
    set dropped 0
    set pin ""
    foreach line $lines {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {![llength $group] && [string trim $line] ne "timing() \{"} {
            lappend kept $line
            continue
        }
        lappend group $line
        if {[string trim $line] eq "\}" && [indent $line] == [indent [lindex $group 0]]} {
            if {[lsearch -exact [lmap entry $group {string trim $entry}] "related_pin : \"$pin\";"] >= 0} {
                incr dropped
            } else {
                lappend kept {*}$group
            }
            set group {}
        }
    }
    if {[llength $group]} { error "$file ends inside a timing group" }
    set text [join $kept "\n"]
    if {[regexp -nocase {[",]\s*-?inf\M} $text]} { error "$file has an infinite value outside the dropped arcs" }
    write_text $file $text
    return $dropped
}

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------
# write_timing_model relates an arc only to a clock defined on a block input,
# so it writes nothing for the ports timed against fr_clk and fe_clk, which
# come from clk_div4 inside the block. Arcs from clk_rx cannot stand in,
# because the top would launch the data at every clk_rx edge. Each forwarded
# clock therefore gets a generated_clock group and a rising_edge arc from its
# master pin, and its ports get arcs related to the forwarded clock pin, as
# their budgets are. The figures come from the timer of this session.
#
# The data arcs count from the clock pin with the constraints' load on it,
# because a heavier load delays the pin edge but not the data. No single
# value meets both the early and late figures here, which also differ by the
# cells' capacitance ranges, so a data arc takes the value whose derated
# delays miss both by the same amount. The latency drops out of the checks
# at the far end, where the top's reconvergence credit at the clock pin
# removes it, so it is written as write_timing_model writes its arcs from
# clk_rx, the late figure without the derate.

# Clocks of the timer's constraints, as name {kind pins master divide}
proc sdc_clocks {sdc} {
    set clocks [dict create]
    foreach {all name pins} [regexp -all -inline -line {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $sdc] {
        dict set clocks $name [list create $pins "" 1]
    }
    foreach line [regexp -all -inline -line {^create_generated_clock .*$} $sdc] {
        if {![regexp {^create_generated_clock -name (\S+) -source \S+ \S+ -master_clock \[get_clocks \{([^\}]+)\}\] -divide_by (\d+) \[get_(?:ports|pins) \{([^\}]+)\}\]$} \
                $line -> name master divide pins]} {
            error "generated clock not read: $line"
        }
        dict set clocks $name [list generated $pins $master $divide]
    }
    return $clocks
}

proc is_port {name direction} {
    set port [get_ports -quiet $name]
    expr {[llength $port] == 1 && [get_property $port direction] eq $direction}
}

# Worst arrival at a pin of each clock edge, in ps after that edge, keyed
# by {clock edge transition side}
proc pin_arrivals {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "no pin $name" }
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    foreach rf {rise fall} {
        foreach side {max min} {
            set iterator [$vertex path_iterator $rf $side]
            while {[$iterator has_next]} {
                set path [$iterator next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark]} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set value [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
                set key [list $clock $edge $rf $side]
                if {![dict exists $found $key]
                    || ($side eq "max" ? $value > [dict get $found $key] : $value < [dict get $found $key])} {
                    dict set found $key $value
                }
            }
            $iterator finish
        }
    }
    return $found
}

proc arrival_of {arrivals key name} {
    if {![dict exists $arrivals $key]} { error "$name has no arrival of [lindex $key 0] [lindex $key 1] ([lindex $key 2] [lindex $key 3])" }
    dict get $arrivals $key
}

proc fitted {late early} {
    expr {($late + $early) / ([dict get $::derate late] + [dict get $::derate early])}
}

proc numbers {values} {
    join [lmap value $values {format %.5f $value}] ", "
}

proc timing_lines {related type tables} {
    set lines [list "      timing() \{" "        related_pin : \"$related\";" "        timing_type : $type;"]
    foreach {kind template index values} $tables {
        lappend lines "        $kind\($template\) \{"
        if {[llength $index]} { lappend lines "          index_1(\"[numbers $index]\");" }
        lappend lines "          values(\"[numbers $values]\");" "        \}"
    }
    lappend lines "      \}"
}

proc add_forwarded_arcs {file sdc spef} {
    set text [read_text $file]

    # write_timing_model leaves the area without its semicolon
    regsub -all -line {^(\s*area : [-0-9.eE+]+) *$} $text {\1;} text

    # Load axis, pin loads and the constraints' loads
    if {![regexp {lu_table_template\((\w+)\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\);} $text -> template loads]} {
        error "$file has no load table template"
    }
    set loads [split [string map {" " ""} $loads] ,]
    set capacitance [dict create]
    foreach {all pin value} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : \w+;\s*capacitance : ([-0-9.eE+]+);} $text] {
        dict set capacitance $pin $value
    }
    set sdc_loads [dict create]
    foreach {all load port} [regexp -all -inline -line {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $sdc] {
        dict set sdc_loads $port $load
    }

    # Forwarded clocks and their ports
    set clocks [sdc_clocks $sdc]
    set forwarded [dict create]
    set outputs {}
    dict for {name clock} $clocks {
        lassign $clock kind pin
        if {$kind ne "generated" || [llength $pin] != 1 || ![is_port $pin output]} continue
        set period [[sta::find_clock $name] period]
        set divide 1
        set launch {}
        set root $name
        while {[lindex [dict get $clocks $root] 0] eq "generated"} {
            if {abs([[sta::find_clock $root] period] - $period) < 1e-15} { lappend launch $root }
            set divide [expr {$divide * [lindex [dict get $clocks $root] 3]}]
            set root [lindex [dict get $clocks $root] 2]
            if {![dict exists $clocks $root]} { error "$name derives from $root, which is not defined" }
        }
        set master [lindex [dict get $clocks $root] 1]
        if {[llength $master] != 1 || ![is_port $master input]} { error "$name derives from $root, which is not on an input port" }
        if {$divide < 2 || $divide % 2} { error "$name is $root divided by $divide, which a rising_edge arc cannot carry" }

        set ports [dict create input {} output {}]
        set constrained [format {^set_(input|output)_delay .* -clock \[get_clocks \{%s\}\] .*\[get_ports \{([^\}]+)\}\]$} $name]
        foreach {all kind port} [regexp -all -inline -line $constrained $sdc] {
            if {$port ni [dict get $ports $kind]} { dict lappend ports $kind $port }
        }
        foreach port [concat $pin [dict get $ports output] [dict get $ports input]] {
            if {![dict exists $capacitance $port]} { error "$file has no pin $port" }
            if {![dict exists $sdc_loads $port] && $port ni [dict get $ports input]} { error "$port has no load in the constraints" }
        }
        dict set forwarded $name [list $pin $master $divide $launch $ports $root]
        lappend outputs $pin {*}[dict get $ports output]
    }
    if {![dict size $forwarded]} { error "no generated clock is defined on an output port" }

    # Clock edges at the pins with the constraints' loads. write_timing_model
    # reduced the parasitics of the port nets without their loads, so they
    # are read again.
    read_spef $spef
    sta::worst_slack_cmd max
    set reference [dict create]
    set arcs [dict create]
    dict for {name group} $forwarded {
        lassign $group pin master divide launch ports root
        set at_pin [pin_arrivals $pin]
        set at_master [pin_arrivals $master]
        foreach side {max min} {
            dict set reference $name $side [arrival_of $at_pin [list $name rise rise $side] $pin]
        }
        dict set reference $name master [arrival_of $at_master [list $root rise rise max] $master]
    }

    # Inputs captured at the forwarded clock's edge. A check arc is not
    # derated at the top, so it keeps this session's derated figures.
    dict for {name group} $forwarded {
        lassign $group pin master divide launch ports
        foreach port [dict get $ports input] {
            foreach role {hold setup} delay {min max} side {max min} {
                set tables {}
                foreach rf {rise fall} {
                    set worst ""
                    foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
                        if {![$end is_check] || [$end is_path_delay]} continue
                        set edge [$end target_clk_edge]
                        set clock [get_name [$edge clock]]
                        if {$clock ni $launch || [$edge transition] ne "^"} { error "$port is captured by $clock [$edge transition], which an arc from $pin cannot carry" }
                        set path [$end path]
                        set data [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
                        set inside [expr {[$end target_clk_delay] * 1e12 - [dict get $reference $name $side]}]
                        set margin [expr {[$end margin] * 1e12}]
                        set value [expr {$role eq "setup" ? $data - $inside + $margin : $inside - $data + $margin}]
                        if {$worst eq "" || $value > $worst} { set worst $value }
                    }
                    if {$worst eq ""} { error "$port has no $role check on a $rf input" }
                    lappend tables ${rf}_constraint scalar {} [list $worst]
                }
                dict lappend arcs $port [timing_lines $pin ${role}_rising $tables]
            }
        }
    }

    # Outputs across the load axis. The index counts the pin's own net, as
    # the top adds it to the load. The timer keeps a port net's reduced
    # parasitics when its load changes, so they are read again at each load.
    set swept [dict create]
    foreach load $loads {
        set_load $load [get_ports $outputs]
        read_spef $spef
        sta::worst_slack_cmd max
        foreach port $outputs {
            set vertex [lindex [[sta::find_pin $port] vertices] 0]
            dict set swept $port $load arrivals [pin_arrivals $port]
            foreach rf {rise fall} {
                dict set swept $port $load slew_$rf [expr {[$vertex slew $rf max] * 1e12}]
            }
        }
    }
    foreach port $outputs {
        set_load [dict get $sdc_loads $port] [get_ports $port]
    }

    dict for {name group} $forwarded {
        lassign $group pin master divide launch ports

        # Forwarded clock pin, from the master clock pin
        set tables {}
        foreach rf {rise fall} {
            set values {}
            set slews {}
            foreach load $loads {
                set arrivals [dict get $swept $pin $load arrivals]
                set late [expr {[arrival_of $arrivals [list $name $rf $rf max] $pin] - [dict get $reference $name master]}]
                lappend values [expr {$late / [dict get $::derate late]}]
                lappend slews [dict get $swept $pin $load slew_$rf]
            }
            set index [lmap load $loads {expr {$load + [dict get $capacitance $pin]}}]
            lappend tables cell_$rf $template $index $values ${rf}_transition $template $index $slews
        }
        dict lappend arcs $pin [timing_lines $master rising_edge $tables]

        # Outputs launched at the forwarded clock's edge
        foreach port [dict get $ports output] {
            set tables {}
            foreach rf {rise fall} {
                set values {}
                set slews {}
                foreach load $loads {
                    set arrivals [dict get $swept $port $load arrivals]
                    set figures [dict create]
                    dict for {key value} $arrivals {
                        lassign $key clock edge transition side
                        if {$clock ni $launch || $edge ne "rise"} { error "$port is reached from $clock $edge, which an arc from $pin cannot carry" }
                        if {$transition ne $rf} continue
                        dict set figures $side [expr {$value - [dict get $reference $name $side]}]
                    }
                    if {[dict size $figures] != 2} { error "$port has no $rf arrival from [join $launch { or }]" }
                    lappend values [fitted [dict get $figures max] [dict get $figures min]]
                    lappend slews [dict get $swept $port $load slew_$rf]
                }
                set index [lmap load $loads {expr {$load + [dict get $capacitance $port]}}]
                lappend tables cell_$rf $template $index $values ${rf}_transition $template $index $slews
            }
            dict lappend arcs $port [timing_lines $pin rising_edge $tables]
        }
    }

    # Groups into the cell
    set pins [lmap {name group} $forwarded {lindex $group 0}]
    set masters [lsort -unique [lmap {name group} $forwarded {lindex $group 1}]]
    set pin_loads [lsort -unique [lmap pin $pins {dict get $sdc_loads $pin}]]
    set note [list "    /* Added by make views (scripts/write_views.tcl) from the timer of the same session:" \
        "       the generated_clock groups below, the arcs from [join $masters { and }] to [join $pins { and }]," \
        "       and the arcs related to [join $pins { and }], which count from the clock edge at that pin" \
        "       with [join $pin_loads { or }] fF on it. */"]
    dict for {name group} $forwarded {
        lassign $group pin master divide
        lappend note "    generated_clock($name) \{" "      clock_pin : \"$pin\";" "      master_pin : \"$master\";" \
            "      divided_by : $divide;" "    \}"
    }
    set lines [split $text "\n"]
    set first [lsearch -regexp $lines {^    (pin|bus)\(}]
    if {$first < 0} { error "$file has no pins" }
    set insertions [list $first $note]
    set added 0
    dict for {port groups_of_port} $arcs {
        set start [lsearch -exact $lines "    pin(\"$port\") \{"]
        set close [lsearch -exact -start $start $lines "    \}"]
        if {$start < 0 || $close < 0} { error "$file has no pin group for $port" }
        if {[lsearch -exact [lrange $lines $start $close] "      timing() \{"] >= 0} { error "$port already has arcs in $file" }
        lappend insertions $close [concat {*}$groups_of_port]
        incr added [llength $groups_of_port]
    }
    foreach {at new} [lsort -integer -decreasing -stride 2 -index 0 $insertions] {
        set lines [linsert $lines $at {*}$new]
    }
    write_text $file [join $lines "\n"]
    return [list $added [dict keys $forwarded]]
}

if {[catch {
    if {[llength $::env(CORNERS)] != 1} {
        error "load one corner, not [llength $::env(CORNERS)] ($::env(CORNERS))"
    }
    set view_corner $::env(CORNERS)
    foreach name {VIEWS_DB VIEWS_SPEF VIEWS_SDC VIEWS_OUT VIEWS_STAMP VIEWS_LEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    }
    foreach file [list $::env(VIEWS_DB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
        if {![file readable $file]} { error "$file cannot be read" }
    }

    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(VIEWS_DB)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    read_spef $::env(VIEWS_SPEF)
    set_propagated_clock [all_clocks]

    # Constraints as the timer holds them
    set written [file join $::env(OBJECTS_DIR) views_[pid].sdc]
    write_sdc $written
    set held [string map [list "\\\n" " "] [read_text $written]]
    file delete $written
    set driving [regexp -all -line {^set_driving_cell} $held]
    if {$driving} { error "$driving set_driving_cell commands reach the timer from $::env(VIEWS_SDC)" }
    set ::derate [dict create early 1.0 late 1.0]
    foreach {all side factor} [regexp -all -inline -line {^set_timing_derate (?:-cell_delay )?-(early|late) ([0-9.]+)$} $held] {
        dict set ::derate $side $factor
    }

    # Liberty of this corner
    set library $::env(VIEWS_OUT)/rxdsp_$view_corner.lib
    write_timing_model -scene $view_corner -library_name rxdsp_$view_corner $library
    puts "write_views: dropped [drop_self_arcs $library] arcs from a pin to itself"
    lassign [add_forwarded_arcs $library $held $::env(VIEWS_SPEF)] added forwarded
    puts "write_views: added $added timing groups for the forwarded clocks [join $forwarded {, }]"
    stamp_file $library "/* rxdsp_$view_corner.lib  $::env(VIEWS_STAMP), $view_corner corner */" \
        "$::env(VIEWS_STAMP), $view_corner corner"
    puts "write_views: wrote $library"

    # LEF, once
    if {$::env(VIEWS_LEF)} {
        set lef $::env(VIEWS_OUT)/rxdsp.lef
        write_abstract_lef -bloat_occupied_layers $lef
        stamp_file $lef "# rxdsp.lef  $::env(VIEWS_STAMP)"
        puts "write_views: wrote $lef"
    }
} error]} {
    puts "write_views: FAIL $error"
    exit 1
}
puts "write_views: done at $view_corner"
exit 0
