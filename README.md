# Chaffinch-RXDSP

Chaffinch-RXDSP is the burst-mode duobinary upstream receiver for one 50G-PON
OLT port. Every 1244.16 MHz clk_rx cycle it takes twenty 6-bit ADC samples,
equalizes them with a five-tap feed-forward filter, decides each symbol on
three levels, decodes precoded duobinary to bits and gears the bits out to the
framer at 80 per 311.04 MHz cycle. A burst controller loads each ONU's presets
before its preamble and writes the converged values back at burst end. The
block is one flat level, `rxdsp`, in ASAP7 with nine SRAM macros. Since there
is no hierarchy, the flat timing of the block is the sign-off timing itself.

![Routed layout, run 19](doc/img/rxdsp_routed.png)

The picture (`make routed-picture`) shows the routed design of run 19, the
release 1.3 build (commit 80d7ebd): capture banks along the north edge, the
per-ONU and eye memories along the south edge, the PLL keep-out at the
north-west corner and the M9 straps. Signal wires are on M2 to M7 only.

## Status

Release 1.3 is the full-layer revision that follows release 1.2. Its RTL,
specification, interface, bench and model carry the release 1.2 change
(an APB write to an ONU's taps or thresholds entry cancels that memory's
pending write-back, section 5.7 of the specification), so the ECO level of
release 1.2 has left the repository. Its tree hook cuts the hold buffers
at their causes: SRAM clock feeds chosen by timing after the crossing
balance, scan_clk delayed into the divided and pclk clock muxes so that
shift keeps the functional skew between trees, and scan chains restitched
from whole leaves of the built clock tree. The record is "Run 19: Hold
Buffers at Their Causes, Release 1.2 RTL" in runs/.

Release 1.3 has been built and signed off in the working checkout (run 19,
commit 80d7ebd). The release build from a fresh clone with an empty build
folder has not been run yet, so release 1.2 remains the hand-off that such
a build has confirmed. Its figures are given below, with those of the two
earlier releases.

| Figure | Release 1.1 (run 15) | Release 1.2 (run 17) | Release 1.3 (run 19) |
|---|---|---|---|
| hold buffers, bound 1,300 | 2,175 | 2,175 (the ECO added none) | 1,456 |
| hold buffers on shift paths, bound 100 | 783 | 783 | 26 |
| hold buffers on SRAM inputs, bound 276 | 553 | 553 | 468 |
| placed cells | 49,870 | 49,959 | 49,229 |
| cell area | 7,075.0 um2 | 7,085.8 um2 | 7,018.3 um2 |
| power at the workload | 61.0 mW | 61.0 mW (61.010) | 61.03 mW |
| setup, worst (func, SS) | +18.0 ps | +17.5 ps | +9.1 ps |
| hold, worst (FF) | +2.46 ps | +1.94 ps | +2.97 ps |
| static IR drop, VDD | 1.58% | 1.58% | 1.61% |
| signed crossing targets at SS | 299 of 712 | 300 of 712 | 381 of 712 |

The shift class is met, and the SRAM class, the block total and the power
are not. The misses stand in signoff/pending with their causes and the
three attempts made, and the setup slack lost against release 1.2 is
traced to its path in the run 19 record.

Release 1.2 is rebuilt from commit 0941560 with one `make signoff` in a
fresh clone, which builds release 1.1 and then the ECO. Release 1.1 alone
is rebuilt from commit 21df5ca the same way.

On run 19 every check of the sign-off command passed but rebuilt, which
compared the views of the pass before, since views/ was refreshed after
the run had started; with the run 19 views committed, rebuilt passed on
its own. Every own check passed. Run 19 is therefore not a one-pass
sign-off, and the block is still not signed off as a whole, because the
signed crossing latency targets, which the command does not judge, and the
hold-buffer and power targets of this release stand open in
signoff/pending.

Every figure in the table below comes from run 19, built in the working
checkout from commit 80d7ebd: bench, coverage, mutants, layout, timing and
power from its sign-off run, and the clock, crossing and floorplan figures
from the own checks of its `make signoff`. Timing is with extracted
parasitics and 5% OCV. The SRAM timing views are typical-only, so paths
through the SRAMs, power and drop are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput at the framer port | 20 symbols per clk_rx cycle | 20 | bench run workload |
| threshold-acquisition loop | 6 clk_rx cycles or fewer | 5 | bench run threshold |
| announcement to presets loaded | 5 clk_div4 cycles or fewer | 3 | bench run offsets |
| RTL lines and branches covered | 90% | 98.0% and 95.8% | sign-off coverage |
| mutants caught | 85% and 70% (control) | 100% and 100% (30 of 30, 20 of 20) | sign-off mutants |
| outline | 23,359 um2, 1.25 tall to wide | 136.674 x 170.910 um, 23,359 um2 | sign-off goals |
| placed cells | about 50,000 | 49,229 | floorplan-final |
| setup, both modes, SS TT FF | met | +9.1 ps worst (func, SS) | sign-off slack |
| hold, both modes, SS TT FF | met | +2.97 ps worst (func and shift, FF) | sign-off slack |
| rx_sample window from the clk_rx pin | 30 to 330 ps | met | sign-off sdc |
| insertion delay, clk_rx | 350 ps | 328.1 ps at SS, 198.3 at FF | clock-report |
| insertion delay, clk_div2 | 420 ps | 326.1 ps at SS, 203.8 at FF | clock-report |
| insertion delay, clk_div4 | 420 ps | 338.1 ps at SS, 227.2 at FF | clock-report |
| skew within each domain | 80 ps | clk_rx 64.4, clk_div2 65.0, clk_div4 64.3 ps at SS | clock-report |
| crossing-flop skew, clk_rx and clk_div2 | 80 ps | -52.8 to 43.4 ps at SS, -38.5 to 32.0 at FF | clock-report |
| crossing-flop skew, clk_rx and clk_div4 | 80 ps | -53.0 to 30.3 ps at SS, -50.5 to 30.3 at FF | clock-report |
| signed crossing targets, capture 20 to 60 ps ahead | every pair | **381 of 712 pairs** at SS (open) | clock-report |
| SLVT share | 35% of cells | 5.1% of 49,229 cells | floorplan-final |
| static IR drop | 3% per rail | 1.61% (11.3 mV, VDD), 1.39 points of margin | sign-off ir |
| power at the workload | reported | 61.03 mW | sign-off power |
| router markers, DRC | none | 0, 0 | sign-off routing, drc |
| hold buffers | at most 1,300 (this release's own target) | **1,456** (open) | hold-buffers |

### Closed

- Release 1.2 change in the sources: the patches to the RTL, specification, interface, bench and model are applied, the cases regenerate unchanged, and the bench (12 of 12 runs), coverage and mutants pass on the RTL and the final netlist of run 19.
- Shift hold buffers: the chains are restitched from whole leaves of the built tree in falling order of arrival, which took the class from 783 to 26 with 32 chains of the same lengths, and the scan shift passes through every chain.
- Hold buffers between the divided clocks and clk_rx in shift: scan_clk reaches each divided clock mux a divider later than the clk_rx mux, as in func, and the class fell from 119 to 0.
- Slew on the final route: the ECO's first session splits any net over 85% of the transition limit on the routed wires, and the swap stage takes the driver of any pin still over the limit one Vt lower.
- Repeatable build, one pass, static drop, function, crossing race, threshold loop, reset, clock trees, crossings and hand-off views, as in release 1.1, now on the run 19 database.

### Open

- Release 1.3 release build: the fresh-clone `make signoff` of the release commit has not been run.
- Scan restitch of the divider flops (design review R4-1): each divider flop ends a chain, and its QN drives the scan_out gate over a long wire around the divider phase buffer, which makes clk_div2 about 13 ps later than the crossing balance planned. The divider flops should stay out of the restitch; run 19 has the fault. Two lower rows (R4-2, R4-5) are open with it.
- Hold buffers on SRAM inputs (468 against 276) and in all (1,456 against 1,300) (signoff/pending). The capture banks and eye memories could not be clocked ahead of their input registers, which the crossing balance puts on early branches, without loading the trunk or the clock mux.
- Power at the workload 61.03 mW against release 1.2's 61.010 mW (signoff/pending). The restitched chains are 4.9 mm longer, and their links load functional QN nets.
- Setup: +9.1 ps against release 1.2's +17.5 ps, on the path from the align tail register into the filter lane behind a placement buffer whose QN net also carries a longer scan link.
- Signed crossing targets (signoff/pending): 381 of 712 pairs at SS. The clk_rx to divided hold class (411 buffers) follows the pairs that miss.
- Release 1.2 items that carry over: after a write to one memory alone of an ONU that owns the active values, the next burst reloads both memories; the bench cannot see the clk_div4 edge at which an APB write is taken; one hand-made mutant of the cancel logic is argued to change no output; the ID register does not tell the releases apart.
- The minimum rst_n at power-up is 4 pclk cycles (section 3.4 of the specification).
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
| `make final` | clock tree, hold repair, routing, the timing ECO stages and the GDS |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF per corner and both mode SDCs in build/views |
| `make signoff` | rebuilds to GDS, then runs `signoff run` in full and every own check, in one pass from a clean checkout |
| `make cases` | regenerates tests/cases from the reference model |

`RUN_NUMBER` and `RUN_COMMIT` in the environment stamp the generated
documents (the views name neither, so that every build of one commit
writes the same views), and `SIGNOFF_ARGS=--record` records the run in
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

`make hold-buffers`, `make hold-classes`, `make setup-classes` and `make
port-report` print the hold buffers by class, the hold endpoints and worst
hold path per class, the worst setup path per class, and the port slacks
and forwarded-clock latencies, for the run records. `build/` holds every
generated result and is not committed. Each flow stage runs again only when
the content of its inputs changes. The thread counts are pinned in the
makefiles (4 up to placement, 12 from the tree on), since a stage repeats
its database exactly only at a fixed count.

## Hand-off

views/ holds the release 1.3 abstract, generated by `make views` from run
19: the LEF and the Liberty views at SS and FF. Sign-off compares them with
the rebuilt ones. The LEF equals that of releases 1.1 and 1.2, since pins,
outline and obstructions are unchanged. GDS, netlist
and SPEF are written to build/views and are not committed. The
constraints by mode are in constraints/, with a reason beside every
exception, and the crossing report is doc/crossing_report.rst.

## Documents

- doc/spec.rst: the specification, with clocking, resets, pipeline, floorplan, clock trees, scan and the hand-off constraints
- doc/interface.rst: ports, registers, memory windows and the outcome of every request collision
- doc/integration.rst: integration notes for the chip top
- doc/crossing_report.rst: the crossing report of the routed design (generated)
- doc/reset_result.rst: the reset result on RTL and netlist (generated)
- doc/design_review.rst: the review table
- model/README.rst: the reference model and what it leaves out
- runs/: the run table, a record of each run and the release records
- signoff/pending: every open item with its figure
