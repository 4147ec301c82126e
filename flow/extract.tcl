# ============================================================================
# extract.tcl  Parasitics of the routed design for the ECO stages
# ============================================================================
# The kit's extraction rules hold no via resistance, so the cut layers take
# the platform's values (setRC.tcl, in ohms) for the extraction alone, as
# the sign-off extraction does. They are put back afterwards, so that a
# database written later is unchanged. The rules have one RC corner, which
# serves the slow and the fast corner alike. extract_parasitics alone
# leaves the timer without parasitics (a routed block read 97 ps better
# setup and 26 ps worse hold than sign-off that way), so the SPEF is
# written and, with read, annotated.
proc extract_routed {spef {read 1}} {
    set tech [ord::get_db_tech]
    set saved {}
    foreach {name ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "extract: no cut layer $name" }
        lappend saved $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach {layer ohms} $saved { $layer setResistance $ohms }
    write_spef $spef
    if {$read} { read_spef $spef }
}

# As a stage of its own, the SPEF is written and the database is not, since
# the extraction drops the router's patches from the copy in memory.
if {[info exists ::env(EXTRACT_DB)]} {
    read_db $::env(EXTRACT_DB)
    extract_routed $::env(EXTRACT_SPEF) 0
    puts "extract: [file tail $::env(EXTRACT_SPEF)] written"
}
