# Chaffinch-RXDSP sign-off limits of the first ECO, from the specification (the same limits as rxdsp)

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 placed cells; the bound is twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Static drop assumes 3 mW per capture bank and 1 mW per other SRAM. The six
# 256x64 memories share one master, so each counts at the capture banks' 3 mW.
[power.macro_mw]
fakeram_256x64  = 3.0
fakeram7_256x32 = 1.0
fakeram7_128x64 = 1.0

# Clocks: setup uncertainty 3% of each period, hold uncertainty 10 ps

[[timing.clock]]
name           = "clk_rx"
modes          = ["func"]
period_ns      = 0.803755
uncertainty_ns = [0.010, 0.024113]

[[timing.clock]]
name           = "clk_div2"
modes          = ["func"]
period_ns      = 1.60751
uncertainty_ns = [0.010, 0.048226]

[[timing.clock]]
name           = "clk_div4"
modes          = ["func"]
period_ns      = 3.21502
uncertainty_ns = [0.010, 0.096451]

[[timing.clock]]
name           = "fr_clk"
modes          = ["func"]
period_ns      = 3.21502
uncertainty_ns = [0.010, 0.096451]

[[timing.clock]]
name           = "fe_clk"
modes          = ["func"]
period_ns      = 3.21502
uncertainty_ns = [0.010, 0.096451]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Ports: drivers and loads

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Ports: functional budgets; fe_ counts from fe_clk, fr_ and mac_ from fr_clk

# The front end launches rx_sample from its own PLL clock, so the window
# counts from the clk_rx pin, not from the registers' mean arrival.
[[timing.port]]
name     = "rx_sample*"
modes    = ["func"]
against  = "pin"
input_ns = [0.030, 0.330]

[[timing.port]]
name      = "fe_*"
modes     = ["func"]
against   = "pin"
output_ns = [0.0, 1.45]

[[timing.port]]
name      = "fr_*"
modes     = ["func"]
against   = "pin"
output_ns = [-0.100, 1.600]

[[timing.port]]
name      = "mac_*"
modes     = ["func"]
against   = "pin"
input_ns  = [0.0, 1.45]
output_ns = [0.0, 1.45]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Ports: scan shift, 20% of the scan_clk period

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Throughput and the two latency bounds, from the bench's FIGURE lines

[[goal]]
figure = "bench_symbols_per_cycle"
min    = 20

[[goal]]
figure = "bench_threshold_loop_cycles"
max    = 6

[[goal]]
figure = "bench_preset_load_cycles"
max    = 5

# Outline at RTL freeze: 52% starting utilization, 1.25 times as tall as
# wide (136.674 x 170.910 um)

[[goal]]
figure = "die_area_um2"
max    = 23359
