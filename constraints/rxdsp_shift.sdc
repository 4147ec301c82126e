# ============================================================================
# rxdsp_shift.sdc  Scan shift mode constraints (ps, fF)
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The tester holds test_mode high for the whole test, so every clock mux
# passes scan_clk and the dividers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds scan_en high for every shift cycle, and scan_clk serves
# shift only, so every scan flop takes SI and no capture cycle is timed.
set_case_analysis 1 [get_ports scan_en]
# With test_mode high, clk_rx and pclk reach only the deselected inputs of
# their clock muxes and no register, whether they run or not. Tying them low
# removes those dead inputs and hides no shift path.
set_case_analysis 0 [get_ports {clk_rx pclk}]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# The clock output ports forward scan_clk in shift, one generated clock each.
create_generated_clock -name fr_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports fr_clk]
create_generated_clock -name fe_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports fe_clk]
set_clock_uncertainty -setup 300 [get_clocks {fr_clk fe_clk}]
set_clock_uncertainty -hold  10  [get_clocks {fr_clk fe_clk}]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical-only, so their delays carry 10% each way.
foreach ram {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$ram]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$ram]
}

# ----------------------------------------------------------------------------
# Every data port (scan_clk)
# ----------------------------------------------------------------------------
set scan_clock [at_mean_arrival scan_clk]
set inputs [get_ports {rx_sample[*] mac_ann_valid mac_ann_onu[*] mac_ann_offset[*]
                       apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]
                       scan_en test_mode scan_in[*]}]
set outputs [get_ports {fe_phase[*] fe_gain[*] fr_data[*] fr_valid fr_burst_start fr_burst_end mac_ann_ready
                        apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set_input_delay  {*}$scan_clock -max 2000 $inputs
set_input_delay  {*}$scan_clock -min 0    $inputs
set_output_delay {*}$scan_clock -max 2000 $outputs
set_output_delay {*}$scan_clock -min 0    $outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set resets [get_ports {rst_n presetn}]
set_input_delay -clock scan_clk 0 $resets
# Every scan flop takes SI in shift, so no shift result depends on rst_n or
# presetn. Each wire to its synchronizer keeps its functional bound, which
# is no longer than the scan_clk period, without clock latency.
set_max_delay 803.755 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000   -ignore_clock_latency -from [get_ports presetn]
# Both pins change at any time relative to scan_clk, so hold has no fixed
# pair of edges there. A hold miss only shifts the synchronized edge by one
# cycle, so hold is cut on the same paths.
set_false_path -hold -from $resets
