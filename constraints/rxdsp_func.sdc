# ============================================================================
# rxdsp_func.sdc  Functional mode constraints (ps, fF)
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode is low for the whole of functional operation, and shift has its
# own constraints. Every clock mux is therefore held on its functional clock
# and scan_clk reaches no register in this mode.
set_case_analysis 0 [get_ports test_mode]
# scan_en must be low in functional operation, so every scan flop takes D
# and no SI pin carries functional data.
set_case_analysis 0 [get_ports scan_en]
# With test_mode and scan_en low, scan_clk reaches only the deselected input
# of each clock mux and scan_in only the deselected SI pin of each chain
# head. Tying both low removes those dead inputs and hides no functional path.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# clk_rx and its divided clocks
# ----------------------------------------------------------------------------
set div2_root [get_pins -of_objects [get_cells *u_clkrst.u_div2_root.u_buf] -filter "direction == output"]
set div4_root [get_pins -of_objects [get_cells *u_clkrst.u_div4_root.u_buf] -filter "direction == output"]

create_clock -name clk_rx -period 803.755 [get_ports clk_rx]
# Divided clocks are defined on the root buffer after each divider flop,
# because a clock on the flop output stops the tree builder.
create_generated_clock -name clk_div2 -source [get_ports clk_rx] -master_clock clk_rx -divide_by 2 $div2_root
create_generated_clock -name clk_div4 -source [get_ports clk_rx] -master_clock clk_rx -divide_by 4 $div4_root

# Forwarded clk_div4, one generated clock on each output port
create_generated_clock -name fr_clk -source $div4_root -master_clock clk_div4 -divide_by 1 [get_ports fr_clk]
create_generated_clock -name fe_clk -source $div4_root -master_clock clk_div4 -divide_by 1 [get_ports fe_clk]

set_clock_uncertainty -setup 24.113 [get_clocks clk_rx]
set_clock_uncertainty -setup 48.226 [get_clocks clk_div2]
set_clock_uncertainty -setup 96.451 [get_clocks {clk_div4 fr_clk fe_clk}]
set_clock_uncertainty -hold  10     [get_clocks {clk_rx clk_div2 clk_div4 fr_clk fe_clk}]

# ----------------------------------------------------------------------------
# pclk
# ----------------------------------------------------------------------------
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  10  [get_clocks pclk]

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
# rx_sample interface (clk_rx)
# ----------------------------------------------------------------------------
# The front end launches the bus at the clk_rx pin, so the delay counts from
# the pin edge and the falling-edge capture registers see the tree latency.
set_input_delay -clock clk_rx -max 330 [get_ports {rx_sample[*]}]
set_input_delay -clock clk_rx -min 30  [get_ports {rx_sample[*]}]

# ----------------------------------------------------------------------------
# fe_ interface (fe_clk)
# ----------------------------------------------------------------------------
set fe_outputs [get_ports {fe_phase[*] fe_gain[*]}]
set_output_delay -clock fe_clk -max 1450 $fe_outputs
set_output_delay -clock fe_clk -min 0    $fe_outputs

# ----------------------------------------------------------------------------
# fr_ and mac_ interfaces (fr_clk)
# ----------------------------------------------------------------------------
set fr_outputs [get_ports {fr_data[*] fr_valid fr_burst_start fr_burst_end}]
set_output_delay -clock fr_clk -max 1600 $fr_outputs
set_output_delay -clock fr_clk -min -100 $fr_outputs

set mac_inputs [get_ports {mac_ann_valid mac_ann_onu[*] mac_ann_offset[*]}]
set_input_delay  -clock fr_clk -max 1450 $mac_inputs
set_input_delay  -clock fr_clk -min 0    $mac_inputs
set_output_delay -clock fr_clk -max 1450 [get_ports mac_ann_ready]
set_output_delay -clock fr_clk -min 0    [get_ports mac_ann_ready]

# ----------------------------------------------------------------------------
# apb_ interface (pclk)
# ----------------------------------------------------------------------------
set apb_clock   [at_mean_arrival pclk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 4500 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Crossings between pclk and the clk_rx family
# ----------------------------------------------------------------------------
# The APB request, the acknowledge and the synchronized presetn cross through
# two-flop synchronizers. Address, write data, read data and error are held
# from the request until the acknowledge returns, so they are loaded at least
# two periods of the capturing clock after the request. One clk_div4 period
# on every path between pclk and clk_div4 keeps them settled at the load for
# any phase between the clocks. Clock latency is left out, because the two
# clocks are unrelated.
set_max_delay 3215.02 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_div4]
set_max_delay 3215.02 -ignore_clock_latency -from [get_clocks clk_div4] -to [get_clocks pclk]
# The APB blocked flag (pclk to clk_rx) and the core reset state (clk_rx to
# pclk) are single levels, each taken by a two-flop synchronizer. A late
# arrival only moves the level to the next sampling edge, which the reset
# sequencer and the APB slave both wait for, so one clk_rx period on the
# wire is enough.
set_max_delay 803.755 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_rx]
set_max_delay 803.755 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks pclk]
# pclk has no phase relation to the clk_rx family, so a hold check on these
# paths has no fixed pair of edges. A hold miss is one more metastable sample,
# which the synchronizers absorb while the held bits stay stable, so hold is
# cut on the same paths.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_rx clk_div4}]
set_false_path -hold -from [get_clocks {clk_rx clk_div4}] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set_input_delay -clock clk_rx 0 [get_ports rst_n]
set_input_delay -clock pclk   0 [get_ports presetn]
# rst_n and presetn are asynchronous, each enters a two-flop synchronizer,
# and every reset step counts from the synchronized edge. A late arrival only
# moves that edge by one cycle, so the wire to each first stage is bounded to
# one period of the clock that samples it, without clock latency.
set_max_delay 803.755 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000   -ignore_clock_latency -from [get_ports presetn]
# Both pins change at any time relative to their clocks, so hold has no
# fixed pair of edges there. A hold miss only shifts the synchronized edge by
# one cycle, so hold is cut on the same paths.
set_false_path -hold -from [get_ports {rst_n presetn}]
