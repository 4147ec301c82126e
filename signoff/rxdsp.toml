# ============================================================================
# rxdsp.toml  Sign-off configuration of the rxdsp level
# ============================================================================

include  = "signoff/rxdsp.limits.toml"
design   = "design.json"
patience = 4

# Flow folder and database stage. -D final=3_place runs the netlist checks
# on the placed database, -D flow=DIR reads a run kept in another folder.
[vars]
flow  = "build/flow"
final = "6_final"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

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
# Hand-off views
# ----------------------------------------------------------------------------
# The chip top's abstract of the block, written by make views and committed
# in views/

[[rebuilt]]
committed = "views/rxdsp.lef"
built     = "build/views/rxdsp.lef"

[[rebuilt]]
committed = "views/rxdsp_slow.lib"
built     = "build/views/rxdsp_slow.lib"

[[rebuilt]]
committed = "views/rxdsp_fast.lib"
built     = "build/views/rxdsp_fast.lib"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# An eye count that loses bit 19 at each add. Only the largest dwell of bench
# run eye takes a count past 2^19.

[[fault]]
patch = "tests/cases/eye_upper_count_bit19.patch"
fails = "bench:run/test=eye"

[[fault]]
patch = "tests/cases/eye_lower_count_bit19.patch"
fails = "bench:run/test=eye"
