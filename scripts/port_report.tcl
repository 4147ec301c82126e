# ============================================================================
# port_report.tcl  Port group slacks and forwarded-clock latencies
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {message} {
    puts "port_report: FAIL, $message"
    exit 1
}

set db_file [setting REPORT_DB ""]
set spef    [setting REPORT_SPEF ""]
set sdc     [setting REPORT_SDC constraints/rxdsp_func.sdc]
foreach file [list $db_file $spef $sdc] {
    if {$file eq "" || ![file readable $file]} { fail "input '$file' cannot be read" }
}
if {[llength $::env(CORNERS)] != 1} { fail "load one corner, not $::env(CORNERS)" }

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set groups {
    rx_sample     from {rx_sample[*]}
    fe_codes      to   {fe_phase[*] fe_gain[*]}
    fr_outputs    to   {fr_data[*] fr_valid fr_burst_start fr_burst_end}
    mac_inputs    from {mac_ann_valid mac_ann_onu[*] mac_ann_offset[*]}
    mac_ann_ready to   {mac_ann_ready}
    apb_inputs    from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
    apb_outputs   to   {apb_prdata[*] apb_pready apb_pslverr}
    rst_n         from {rst_n}
    presetn       from {presetn}
}

proc worst {direction ports delay} {
    set ends [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "none" }
    set slack [get_property [lindex $ends 0] slack]
    if {$slack eq "INF" || $slack eq "-INF"} { return "none" }
    return [format %.1f $slack]
}

puts [format "port_report: %s, corner %s, constraints %s" [file tail $db_file] $::env(CORNERS) [file tail $sdc]]
puts [format "%-14s %14s %14s" group "setup (ps)" "hold (ps)"]
foreach {group direction ports} $groups {
    if {[llength [get_ports -quiet $ports]] == 0} { fail "group $group matches no port" }
    puts [format "%-14s %14s %14s" $group [worst $direction $ports max] [worst $direction $ports min]]
}

# ----------------------------------------------------------------------------
# Forwarded clocks and the pclk port registers
# ----------------------------------------------------------------------------
# The latency of a forwarded clock is the early arrival of clk_div4 at its
# pin, counted from the clk_rx pin edge.
proc early_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
    if {$path eq "NULL"} { fail "[get_full_name $pin] has no arrival" }
    return [expr {[$path arrival] * 1e12}]
}
foreach port {fr_clk fe_clk} {
    puts [format "forwarded %-6s %.1f ps early from the clk_rx pin" $port [early_arrival [sta::get_port_pin [get_ports $port]]]]
}

set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -clock pclk] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set sum [expr {$sum + [$path arrival] * 1e12}]
    incr count
}
if {!$count} { fail "no pclk register has an arrival" }
puts [format "pclk registers %d, mean late arrival %.1f ps from the pclk pin" $count [expr {$sum / $count}]]
puts "port_report: done"
exit 0
