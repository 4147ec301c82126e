# Chaffinch-RXDSP

Chaffinch-RXDSP is the burst-mode duobinary upstream receiver for one 50G-PON
OLT port. Every 1244.16 MHz clk_rx cycle it takes twenty 6-bit ADC samples,
equalizes them with a five-tap feed-forward filter, decides each symbol on
three levels, decodes precoded duobinary to bits and gears the bits out to the
framer at 80 per 311.04 MHz cycle. A burst controller loads each ONU's presets
before its preamble and writes the converged values back at burst end. The
block is one flat level, `rxdsp`, in ASAP7 with nine SRAM macros. Since there
is no hierarchy, the flat timing of the block is the sign-off timing itself.

![Routed layout, run 11](doc/img/rxdsp_routed.png)

The picture shows the routed design of run 11 (commit 2f0450e): capture
banks along the north edge, the per-ONU and eye memories along the south
edge, the PLL keep-out at the north-west corner and the M9 straps. Signal
wires are on M2 to M7 only.

## Status

The design is routed to GDS at the locked outline. Run 11 was built in a clean clone with one `make signoff`: every check of the sign-off command passed except the comparison of the committed views, which were then committed from that build (923e643), and `signoff run --record` on the same build gave SIGNOFF PASS, whose figures are in runs/signoff.csv. Every own check of that `make signoff` passed (scan-shift, reset-fourstate, reset-phase, crossing-race, clock-report, crossing-report, crossing-doc, floorplan-final, liberty-ports and the failure cases). One target, the signed crossing latency targets, is still unmet after three attempts and stands in signoff/pending, so the block is not signed off as a whole. Release 1.0 (run 9) is recorded in runs/release_1_0.rst.

Every figure below comes from run 11 (runs/run11_crossing_prediction.rst),
built from commit 2f0450e (design and flow; RTL 64ed9c1) in a clean clone,
whose stages up to global routing were taken over from the tree trials
because their input digests matched: bench, coverage, mutants, layout,
timing and power from its sign-off run, and the clock, crossing and
floorplan figures from the own checks of its `make signoff`. Timing is with
extracted parasitics and 5% OCV. The SRAM timing views are typical-only, so
paths through the SRAMs, power and drop are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput at the framer port | 20 symbols per clk_rx cycle | 20 | bench run workload |
| threshold-acquisition loop | 6 clk_rx cycles or fewer | 5 | bench run threshold |
| announcement to presets loaded | 5 clk_div4 cycles or fewer | 3 | bench run offsets |
| RTL lines and branches covered | 90% | 98.0% and 95.6% | sign-off coverage |
| mutants caught | 85% and 70% (control) | 100% and 100% | sign-off mutants |
| outline | 23,359 um2, 1.25 tall to wide | 136.674 x 170.910 um, 23,359 um2 | sign-off goals |
| placed cells | about 50,000 | 49,925 | sign-off placement |
| setup, both modes, SS TT FF | met | +11.1 ps worst (func, SS) | sign-off slack |
| hold, both modes, SS TT FF | met | +0.36 ps worst (func and shift, FF) | sign-off slack |
| rx_sample window from the clk_rx pin | 30 to 330 ps | met | sign-off sdc |
| insertion delay, clk_rx | 350 ps | 326.8 ps at SS, 197.6 at FF | clock-report |
| insertion delay, clk_div2 | 420 ps | 305.8 ps at SS, 195.2 at FF | clock-report |
| insertion delay, clk_div4 | 420 ps | 349.4 ps at SS, 235.3 at FF | clock-report |
| skew within each domain | 80 ps | clk_rx 60.0, clk_div2 50.0, clk_div4 65.9 ps at SS | clock-report |
| crossing-flop skew, clk_rx and clk_div2 | 80 ps | -54.8 to 29.6 ps at SS, -32.3 to 28.3 at FF | clock-report |
| crossing-flop skew, clk_rx and clk_div4 | 80 ps | -62.8 to 23.3 ps at SS, -60.3 to 31.7 at FF | clock-report |
| signed crossing targets, capture 20 to 60 ps ahead | every pair | **481 of 712 pairs** at SS (missed) | clock-report |
| SLVT share | 35% of cells | 4.5% of 49,925 cells | floorplan-final |
| starting utilization | 52% | 51.8% | floorplan-final |
| static IR drop | 3% per rail | 2.50% (17.5 mV), worst rail | sign-off ir |
| power at the workload | reported | 61.1 mW | sign-off power |
| router markers, DRC | none | 0, 0 | sign-off routing, drc |
| hold buffers | as few as the tree allows | 2,242 (313 on clk_rx to divided-clock paths) | hold-buffers |

### Closed

- Function: RTL, reference model and bench, 16 of 16 bench items on RTL and on the final netlist, both latency bounds and the throughput, coverage 98.0% of lines and 95.6% of branches, every mutant caught (30 of 30, 20 of 20 in control logic). The bench covers a start offset of 65,535, APB accesses colliding with traffic on every per-ONU, capture and eye memory, and threshold acquisition on a noisy preamble with both thresholds off centre and a nonzero step; the sustained workload runs with the loop enabled.
- Crossing race: every clk_rx register that a divided clock reads changes only at edges where that clock does not rise, at reset entry and after loss of signal too, so RTL simulation and silicon capture the same value (own crossing-race: 31 crossings, none changes at a capturing rise).
- Threshold loop: each threshold moves by the sign of the level-estimate votes of the lanes on either side of it, so it is pulled to the eye centre from anywhere in the gap. Latency 5 clk_rx cycles against 6.
- Reset: the synchronized rst_n sets the sequencer and the release steps the divider into a known state, so the four-state simulation passes on RTL and the final netlist, and both divided clocks leave every reset at the same clk_rx edge on RTL and the final netlist (doc/reset_result.rst).
- Clock trees: the divided trees are SLVT, the divided flops that capture from clk_rx (the `fr_` registers among them) hang from early branches with fr_clk on a trunk of its own ahead of them, and the leaf delays are judged on arrivals predicted for the routed design and set per clk_rx flop. Every insertion, domain skew and crossing-flop skew limit is met at SS and FF, and the pairs on their signed target rose from 113 (run 10) to 481 of 712.
- Hold buffers: 2,242 against 2,781 in run 10; those on clk_rx to divided-clock paths fell from 654 to 313, since the tree now gives most of those pairs their hold margin.
- Layout and sign-off: routed on M2 to M7 with nothing in the PLL keep-out, power on M8 and M9, fill and GDS at 136.674 x 170.910 um. Every check of the sign-off command passes, including the rx_sample budget counted from the clk_rx pin, the outline goal, LVS, DRC, equivalence and the rebuilt views.
- Timing: setup +11.1 ps and hold +0.36 ps worst over func and shift at SS, TT and FF, in the first pass, with no ECO swap from sign-off parasitics needed.
- Crossings: every path between clk_rx, clk_div2 and clk_div4 is timed as synchronous, with no false path, clock group or multicycle among them (doc/crossing_report.rst).
- Hand-off: LEF and Liberty at SS and FF in views/, with arcs for every port, the clk_div4 ports against fr_clk and fe_clk; GDS, netlist, SPEF and SDC from `make views`; constraints with a reason beside every exception; integration notes.

### Open

- Signed crossing targets (signoff/pending): met at SS on 371 of 596 pairs where a divided clock captures and on 110 of 116 where clk_rx captures (481 of 712). Three attempts were made (runs 7, 10 and 11). Most misses are clk_rx to clk_div4 pairs from the core reset register and the gearbox words, which would need a second delay buffer that the clk_rx skew limit does not allow.
- Setup margin fell from +15.9 ps (run 10) to +11.1 ps, on a slicer-loop path whose clk_rx leaf changed when crossing flops were split off it (run 6: +13.1 ps).
- Hold margin is +0.36 ps at FF, on a capture read-back shift path inside clk_div2.
- The static drop rose to 2.50% on VSS, at the clock root, where the trunk buffers of the three trees stand beside their muxes; spreading them was not tried.
- A rebuild from a fresh clone with an empty build folder (run 12, runs/run12_clean_rebuild.rst) does not repeat run 11's database: the placement differs slightly from detailed placement on, for a cause not isolated, and the tree stage then reads the earliest clk_rx sink 4 ps earlier. Every check of the sign-off command passed except the comparison with run 11's committed views, and 354 of 712 pairs were on target (clk_rx to clk_div4: 0 of 269). Run 11 stays the hand-off.
- The minimum rst_n at power-up is 4 pclk cycles; a 3-cycle rst_n from an unknown power-up state leaves the sequencer deciding on APB state that is not yet set (section 3.4 of the specification).
- DRC ran on the windows that the command chose. The SRAM views are typical-only.

## Using the repository

The tools the project needs are installed on the machine: the `signoff`
command (the project's sign-off, version 1.6d), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy. Only SIGNOFF PASS from `signoff` is sign-off. The own checks below
cover the targets that the command does not measure.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, synthesis through global placement with the constraint and floorplan checks, the checks' own failure cases, and `signoff run --early` on the placed database |
| `make function` | bench, coverage and mutants only |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make final` | clock tree, hold repair, routing, the ECO stages and the GDS |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF per corner and both mode SDCs in build/views |
| `make signoff` | rebuilds to GDS, then runs `signoff run` in full and every own check; the last ECO stage mends hold misses that the sign-off parasitics of an earlier run show, so a second run applies them if the first one fails on hold |
| `make cases` | regenerates tests/cases from the reference model |

`RUN_NUMBER` and `RUN_COMMIT` in the environment stamp the views and the
generated documents, and `SIGNOFF_ARGS=--record` records the run in
runs/signoff.csv. Give them in the environment, not on the make command
line, since command-line settings enter every stage digest.

The own checks run by `make signoff` are listed below.

| Target | Check |
|---|---|
| `scan-shift` | shift simulation through all 32 chains of the final netlist |
| `reset-fourstate` | four-state simulation (Icarus) in which no control output is unknown after power-up and after each reset, on RTL and the final netlist |
| `reset-phase` | both divided clocks leave every reset at the same clk_rx edge, on RTL and the final netlist |
| `crossing-race` | no clk_rx register read by a divided-clock register changes in the simulation time step of a capturing rise (RTL) |
| `clock-report` | insertion delay and skew per domain and at the crossing flops, at SS and FF |
| `crossing-report`, `crossing-doc` | worst slack and crossing-flop skew per clock pair at SS and FF, no cut or grouped path between the clk_rx clocks, and doc/crossing_report.rst |
| `floorplan-final` | utilization, outline, keep-out, routing layers, pin sides, macro orientation and SLVT share on the routed database |
| `liberty-ports` | Liberty port arcs against full timing of the routed design at SS and FF |
| `own-self-test`, `own-cases`, `handoff-cases` | each own check seen to fail on a bad input from tests/cases |

`make hold-buffers` and `make setup-classes` print the hold buffers by class
and the worst setup path per class for the run records. `build/` holds every
generated result and is not committed. Each flow stage runs again only when
the content of its inputs changes.

## Hand-off

views/ holds the block's abstract for the chip top, generated by `make
views` from run 11: the LEF and the Liberty views at SS and FF. Sign-off
compares them with the rebuilt ones. GDS, netlist and SPEF are written to
build/views and are not committed. The constraints by mode are in
constraints/, with a reason beside every exception, and the crossing
report is doc/crossing_report.rst.

## Documents

- doc/spec.rst: the specification, with clocking, resets, pipeline, floorplan, clock trees, scan and the hand-off constraints
- doc/interface.rst: ports, registers, memory windows and the outcome of every request collision
- doc/integration.rst: integration notes for the chip top
- doc/crossing_report.rst: the crossing report of the routed design (generated)
- doc/reset_result.rst: the reset result on RTL and netlist (generated)
- doc/design_review.rst: the review table
- model/README.rst: the reference model and what it leaves out
- runs/: the run table, a record of each run and the release record
- signoff/pending: every open item with its figure
