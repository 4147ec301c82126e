# ============================================================================
# write_views.tcl  Liberty and LEF views of the routed block
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl

proc stamp_file {file first_line {comment ""}} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {$comment ne "" && ![regsub {\n  comment +: "[^"]*";} $text "\n  comment                        : \"$comment\";" text]} {
        error "$file has no comment attribute"
    }
    set handle [open $file w]
    puts -nonewline $handle "$first_line\n$text"
    close $handle
}

# OpenSTA gives a generated clock that is defined on an output port (fr_clk,
# fe_clk) arcs from that port to itself, some of them infinite. An arc from
# a pin to itself has no meaning at the top, so those groups are dropped.
proc indent {line} {
    expr {[string length $line] - [string length [string trimleft $line]]}
}

proc drop_self_arcs {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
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
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
    return $dropped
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

    # Driving cells as the timer holds them
    set written [file join $::env(OBJECTS_DIR) views_[pid].sdc]
    write_sdc $written
    set handle [open $written]
    set held [regexp -all -line {^set_driving_cell} [read $handle]]
    close $handle
    file delete $written
    if {$held} { error "$held set_driving_cell commands reach the timer from $::env(VIEWS_SDC)" }

    # Liberty of this corner
    set library $::env(VIEWS_OUT)/rxdsp_$view_corner.lib
    write_timing_model -scene $view_corner -library_name rxdsp_$view_corner $library
    puts "write_views: dropped [drop_self_arcs $library] arcs from a pin to itself"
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
