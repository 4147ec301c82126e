# ============================================================================
# rxdsp_flow.sdc  Implementation constraints, functional and shift together
# ============================================================================
source constraints/rxdsp_func.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Placement, clock tree and repair run once for both modes, so the test
# controls are freed and scan_clk reaches every register beside its
# functional clock. Repair then sees the paths of both modes, and sign-off
# still times each mode alone with its own constants.
unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in[*]}]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# Each clock mux passes either scan_clk or its functional clock, never both,
# so no path runs between scan_clk and a functional clock and the two sets
# are physically exclusive. The functional clocks stay in one group, so the
# paths between clk_rx, clk_div2 and clk_div4 remain timed.
set_clock_groups -physically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {clk_rx clk_div2 clk_div4 fr_clk fe_clk pclk}]

# ----------------------------------------------------------------------------
# Scan ports (scan_clk)
# ----------------------------------------------------------------------------
set scan_clock   [at_mean_arrival scan_clk]
set scan_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$scan_clock -max 2000 $scan_inputs
set_input_delay  {*}$scan_clock -min 0    $scan_inputs
set_output_delay {*}$scan_clock -max 2000 $scan_outputs
set_output_delay {*}$scan_clock -min 0    $scan_outputs
