# ============================================================================
# rxdsp_eco2.toml  Sign-off configuration of the statistics length ECO
# ============================================================================

include  = "signoff/rxdsp.limits.toml"
design   = "$src.json"
patience = 4

# The patched copy and the ECO flow folder are written by make (eco/eco2.mk).
# -D src=DIR reads another patched copy, whose design JSON is DIR.json.
# The start is the routed release 1.4 database.
[vars]
src   = "build/eco2/src"
flow  = "build/eco2/flow"
final = "6_final"
start = "build/flow/results/asap7/rxdsp/base/6_final.odb"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# synth is the synthesis of the patched RTL, against which equivalence
# proves the ECO netlist.

[files]
synth = "$flow/results/asap7/rxdsp/base/1_2_yosys.v"
odb   = "$flow/results/asap7/rxdsp/base/$final.odb"
gds   = "$flow/results/asap7/rxdsp/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxdsp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxdsp_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The kit ships only an empty stub for this memory.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Asynchronous inputs and the APB crossing
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "outside reset pins, each taken by a two-flop synchronizer"

# Levels between pclk and the clk_rx family
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_regs.apb_ack", "u_apb.blocked", "u_clkrst.rst_rx"]
reason = "single-bit levels (APB request and acknowledge, APB idle flag, core reset state), each taken by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clkrst.u_presetn_sync.q"]
reason = "presetn after its pclk synchronizer, taken again by a two-flop synchronizer on clk_div4 to clear the register file's side of the handshake"

# Held APB access and response
[[crossing]]
scheme = "qualified"
from   = ["u_apb.address", "u_apb.write_data", "u_apb.write", "u_apb.full_strobe"]
reason = "held from the request edge until the acknowledge returns, and loaded on clk_div4 only while the request synchronizer u_regs.u_request_sync shows a new request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.apb_read_data", "u_regs.apb_error"]
reason = "held with the acknowledge until the next request, and loaded on pclk only while the acknowledge synchronizer u_apb.u_ack_sync shows the acknowledge"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the APB protection attributes are not used, and accesses are decoded the same for every value"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Frozen release 1.4 layout
# ----------------------------------------------------------------------------
# Left out: netlist and logic, since the ECO adds the saturation gates in
# front of the length registers (equivalence proves the result against the
# patched RTL); base_layers, since the new cells take free sites and the
# touched nets are routed again, so this is not a metal-only change. The
# ECO adds no register, so the clock tree keeps its cells and sinks.

[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "gates and repair cells only, on free sites, with the touched nets routed again"

# ECO targets. The patch maps to 26 cells (make eco2-map). The bounds allow
# twice that many cells, for repair cells of the routed-wire stage, and four
# rerouted nets for each mapped cell, for the router's neighbours, as the
# release 1.2 ECO did.

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 52

[[goal]]
figure = "nets_rerouted"
max    = 104

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The ECO's abstract, written by make eco2-views and committed in
# views/eco2/

[[rebuilt]]
committed = "views/eco2/rxdsp.lef"
built     = "build/eco2/views/rxdsp.lef"

[[rebuilt]]
committed = "views/eco2/rxdsp_slow.lib"
built     = "build/eco2/views/rxdsp_slow.lib"

[[rebuilt]]
committed = "views/eco2/rxdsp_fast.lib"
built     = "build/eco2/views/rxdsp_fast.lib"
