# Chaffinch-RXDSP

Chaffinch-RXDSP is the burst-mode duobinary upstream receiver for one 50G-PON
OLT port. Every 1244.16 MHz clk_rx cycle it takes twenty 6-bit ADC samples,
equalizes them with a five-tap feed-forward filter, decides each symbol on
three levels, decodes precoded duobinary to bits and gears the bits out to the
framer at 80 per 311.04 MHz cycle. A burst controller loads each ONU's presets
before its preamble and writes the converged values back at burst end. The
block is one flat level, `rxdsp`, in ASAP7 with nine SRAM macros. Since there
is no hierarchy, the flat timing of the block is the sign-off timing itself.

![Routed layout, run 15](doc/img/rxdsp_routed.png)

The picture shows the routed design of run 15, the first release build of
release 1.1 (commit 21df5ca): capture banks along the north edge, the
per-ONU and eye memories along the south edge, the PLL keep-out at the
north-west corner and the M9 straps. Signal wires are on M2 to M7 only.

## Status

Release 1.2 is the hand-off. It is release 1.1 with one functional ECO:
an APB write to an ONU's taps or thresholds entry, taken after the preset
read that the ONU's burst in flight came from, cancels that burst's
write-back to the memory, so the memory keeps the firmware's value, and
the next announcement of that ONU reads presets even when the ONU owns the
active values. Before, such a write was overwritten at the end of the burst.
The statistics write-back is unchanged. The change is given in section 5.7
of the specification and section 3.1 of the interface in the patched copy
(`make eco-src` writes it to build/eco1/src), and the record is "Release
1.2 of Chaffinch-RXDSP: Write-Back ECO" in runs/.

The release 1.1 sources, flow and views stay frozen. The ECO is a set of
patches and scripts in eco/ that runs on the routed release 1.1 database,
and signoff/rxdsp_eco1.toml signs it off with the same locked limits, a
frozen table and its own targets. Its figures are given below, from run 17
(the ECO on run 15's database, commit f537bb3), which run 18 repeated
exactly, with release 1.1's beside them.

| Figure | Release 1.1 (run 15) | Release 1.2 (run 17) |
|---|---|---|
| cells added by the ECO, bound | | 89, at most 150 (75 in the synthesized change) |
| start cells moved or removed | | 0 |
| nets rerouted, bound | | 202, at most 300 |
| placed cells | 49,870 | 49,959 |
| setup, worst (func, SS) | +18.0 ps | +17.5 ps |
| hold, worst (FF) | +2.46 ps | +1.94 ps |
| static IR drop, VDD | 1.58% | 1.58% |
| power at the workload | 61.0 mW | 61.0 mW |
| bench runs on RTL, coverage lines and branches | 12 of 12, 98.0% and 95.6% | 12 of 12, 98.0% and 95.8% |
| mutants caught | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| signed crossing targets at SS | 299 of 712 | 300 of 712 |

![ECO cells beside the burst controller, run 17](doc/img/rxdsp_eco1.png)

The picture (`make eco-picture`, run 17) shows the ECO's 89 cells in red
among the burst controller's cells in blue, in a window 12 um around the new
cells, with the other cells in grey.

The release build, run 18, rebuilt release 1.1 in a fresh clone with an
empty build folder (equal to run 15 at every stage) and then ran one `make
signoff` from commit f537bb3, which built the ECO and gave SIGNOFF PASS for
both rxdsp and rxdsp_eco1, with every own check passing and make status 0.
Its ECO databases and views equal run 17's. The ECO's sign-off includes
equivalence against the synthesis of the patched RTL and the frozen checks,
and its own checks ran on the ECO's netlist (scan shift through all 32
chains, four-state reset, reset phase, clock report, crossing report,
floorplan-final). The block is still not signed off as a whole, for the
crossing targets below.

For firmware: a preset written while bursts of that ONU keep arriving now
holds and reaches the next burst of the ONU. To re-preset an ONU whose
bursts follow each other, write both its taps and thresholds entries,
because a write to one alone makes the next burst read both, and the other
one then starts from its stored word. No register or address changed, and
the ID register reads as before.

Release 1.1 was built twice. Two fresh clones of commit 21df5ca at
different paths, each with an empty build folder, were built with one
`make signoff` each (runs 15 and 16). Both gave SIGNOFF PASS against the
committed views, with every own check passing, and their databases are
equal at every stage. The release record is "Release 1.1 of
Chaffinch-RXDSP" in runs/, and the cause and fix of the earlier rebuild
differences are in "Runs 13 and 14: Where Two Builds Part, and the Fix".

Every check of the sign-off command passes. The block is still not signed
off as a whole, because one target that the command does not judge, the
signed crossing latency targets, has been missed in three attempts and
stands open in signoff/pending. These targets are the specification's own
design target for the crossing groups: 299 of the 712 crossing pairs have
the capturing clock 20 to 60 ps ahead of the launching one at SS, and hold
on the other pairs is met by hold buffers (300 of the 2,175 hold
buffers stand on clk_rx to divided-clock paths). Release 1.0 (run 9) is recorded in
"Release 1.0 of Chaffinch-RXDSP".

Every figure in the table below comes from run 15, built from commit 21df5ca (design and
flow of c91c4c6, views of run 14, RTL 64ed9c1): bench, coverage, mutants,
layout, timing and power from its sign-off run, and the clock, crossing and
floorplan figures from the own checks of its `make signoff`. Run 16 gave
the same database and the same figures. Timing is with extracted parasitics
and 5% OCV. The SRAM timing views are typical-only, so paths through the
SRAMs, power and drop are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput at the framer port | 20 symbols per clk_rx cycle | 20 | bench run workload |
| threshold-acquisition loop | 6 clk_rx cycles or fewer | 5 | bench run threshold |
| announcement to presets loaded | 5 clk_div4 cycles or fewer | 3 | bench run offsets |
| RTL lines and branches covered | 90% | 98.0% and 95.6% | sign-off coverage |
| mutants caught | 85% and 70% (control) | 100% and 100% (30 of 30, 20 of 20) | sign-off mutants |
| outline | 23,359 um2, 1.25 tall to wide | 136.674 x 170.910 um, 23,359 um2 | sign-off goals |
| placed cells | about 50,000 | 49,870 | sign-off placement |
| setup, both modes, SS TT FF | met | +18.0 ps worst (func, SS) | sign-off slack |
| hold, both modes, SS TT FF | met | +2.46 ps worst (func and shift, FF) | sign-off slack |
| rx_sample window from the clk_rx pin | 30 to 330 ps | met | sign-off sdc |
| insertion delay, clk_rx | 350 ps | 325.1 ps at SS, 195.2 at FF | clock-report |
| insertion delay, clk_div2 | 420 ps | 301.5 ps at SS, 191.6 at FF | clock-report |
| insertion delay, clk_div4 | 420 ps | 335.0 ps at SS, 222.2 at FF | clock-report |
| skew within each domain | 80 ps | clk_rx 64.5, clk_div2 52.4, clk_div4 49.9 ps at SS | clock-report |
| crossing-flop skew, clk_rx and clk_div2 | 80 ps | -52.9 to 29.7 ps at SS, -31.2 to 27.1 at FF | clock-report |
| crossing-flop skew, clk_rx and clk_div4 | 80 ps | -56.0 to 32.3 ps at SS, -51.8 to 33.9 at FF | clock-report |
| signed crossing targets, capture 20 to 60 ps ahead | every pair | **299 of 712 pairs** at SS (open) | clock-report |
| SLVT share | 35% of cells | 4.5% of 49,870 cells | floorplan-final |
| starting utilization | 52% | 51.8% | floorplan-final |
| static IR drop | 3% per rail | 1.58% (11.0 mV, VDD), 1.42 points of margin | sign-off ir |
| power at the workload | reported | 61.0 mW | sign-off power |
| router markers, DRC | none | 0, 0 | sign-off routing, drc |
| hold buffers | as few as the tree allows | 2,175 (300 on clk_rx to divided-clock paths) | hold-buffers |

### Closed

- Release 1.2 ECO: the write-back cancel is specified case by case, tested by bench cases that fail on the release 1.1 RTL and pass on the patched copy, followed by the reference model, and patched into the routed release 1.1 database with no start cell moved, 89 cells added and 202 nets rerouted. rxdsp_eco1 gives SIGNOFF PASS with equivalence to the patched synthesis and the frozen checks, and rxdsp still gives SIGNOFF PASS (run 18).
- Repeatable build: the flow sorts by name every list whose order changes the result, so two fresh clones at different paths build the same database at every stage, and the committed views name no run or commit. The cause was the clock-root placement, which sorted the cells by their handles and so by their addresses in each session.
- One pass: the swap stage reads parasitics that the flow extracts itself with the kit's rules, equal to the sign-off extraction, so the flow reads nothing that a sign-off run wrote. The ECO stages now read their extraction back into the timer, which they did not before.
- Static drop: three half-pitch M5 straps put one through the clock root, and the worst drop fell from 2.50% (run 11) to 1.58%, away from the root.
- Function: RTL, reference model and bench, 16 of 16 bench items on RTL and on the final netlist, both latency bounds and the throughput, every mutant caught. The bench covers a start offset of 65,535, APB accesses colliding with traffic on every per-ONU, capture and eye memory, and threshold acquisition on a noisy preamble with both thresholds off centre and a nonzero step; the sustained workload runs with the loop enabled.
- Crossing race: every clk_rx register that a divided clock reads changes only at edges where that clock does not rise, at reset entry and after loss of signal too (own crossing-race: 31 crossings, none changes at a capturing rise).
- Threshold loop: each threshold moves by the sign of the level-estimate votes of the lanes on either side of it, so it is pulled to the eye centre from anywhere in the gap. Latency 5 clk_rx cycles against 6.
- Reset: the four-state simulation passes on RTL and the final netlist, and both divided clocks leave every reset at the same clk_rx edge on RTL and the final netlist (doc/reset_result.rst).
- Clock trees: every insertion, domain skew and crossing-flop skew limit is met at SS and FF.
- Layout and sign-off: routed on M2 to M7 with nothing in the PLL keep-out, power on M8 and M9, fill and GDS at 136.674 x 170.910 um. Every check of the sign-off command passes, including the rx_sample budget counted from the clk_rx pin, the outline goal, LVS, DRC, equivalence and the rebuilt views.
- Crossings: every path between clk_rx, clk_div2 and clk_div4 is timed as synchronous, with no false path, clock group or multicycle among them (doc/crossing_report.rst).
- Hand-off: LEF and Liberty at SS and FF in views/, with arcs for every port, the clk_div4 ports against fr_clk and fe_clk; GDS, netlist, SPEF and SDC from `make views`; constraints with a reason beside every exception; integration notes.

### Open

- Release 1.2: after a write to one memory alone of an ONU that owns the active values, the next burst reloads both memories and the other one restarts from its stored word; a skip per memory would need new control crossings into adapt and the slicer and is not in the ECO. The bench cannot see the clk_div4 edge at which an APB write is taken, so the edge cases rest on sweeps about 1.6 to 4 ns apart. One hand-made mutant of the cancel logic that no run catches is argued to change no output and is listed in the release 1.2 record. The ID register does not tell release 1.2 from 1.1.
- Signed crossing targets (signoff/pending): 299 of 712 pairs at SS in release 1.1, against 481 in run 11. Three attempts were made (runs 7, 10 and 11). The figure follows the root placement within a few picoseconds, and run 11's order of the root cells was one of the address-dependent orders that no rebuild repeats. Most misses are clk_rx to clk_div4 pairs (2 of 269 on target, the capture flops reading -25.4 to +32.3 ps against their launch flops where -60 to -20 is wanted). In run 11 those misses came from the core reset register and the gearbox words, which would need a second delay buffer that the clk_rx skew limit does not allow; their causes were not read again on the release build.
- The flow's shift hold at FF reads 1.2 ps worse than sign-off's, because the flow holds the clock gates' scan enables at 0 to time through them, so the swap stage can mend a little more than sign-off needs.
- The minimum rst_n at power-up is 4 pclk cycles; a 3-cycle rst_n from an unknown power-up state leaves the sequencer deciding on APB state that is not yet set (section 3.4 of the specification).
- DRC ran on the windows that the command chose. The SRAM views are typical-only.
- The forwarded-clock latencies, port slacks and scan-chain figures of the integration notes are from run 11 and were not measured again.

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
| `make signoff` | rebuilds to GDS, then runs `signoff run` in full and every own check, then the ECO and its sign-off, in one pass from a clean checkout |
| `make cases` | regenerates tests/cases from the reference model |
| `make eco-bench` | lock, design and bench checks of the ECO's patched copy |
| `make eco-final` | the release 1.2 ECO on the routed release 1.1 database, to GDS, in build/eco1/flow |
| `make eco-signoff` | the ECO's views in build/eco1/views, `signoff run signoff/rxdsp_eco1.toml` and the own checks on the ECO netlist |
| `make eco-picture` | the picture of the ECO's cells beside the burst controller |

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

`make hold-buffers` and `make setup-classes` print the hold buffers by class
and the worst setup path per class for the run records. `build/` holds every
generated result and is not committed. Each flow stage runs again only when
the content of its inputs changes. The thread counts are pinned in the
makefiles (4 up to placement, 12 from the tree on), since a stage repeats
its database exactly only at a fixed count.

## Hand-off

views/eco1/ holds the release 1.2 abstract, the LEF and the Liberty views
at SS and FF written by `make eco-signoff` from run 17's ECO database. Its
LEF equals release 1.1's but for the title line. views/ holds the release
1.1 abstract, generated by `make
views` from run 14 and rebuilt unchanged by both release builds of release
1.1: the LEF and the Liberty views at SS and FF. Sign-off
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
- runs/: the run table, a record of each run and the release records
- eco/: the release 1.2 ECO, its patches to the specification, interface, RTL, bench and model, and its scripts
- signoff/pending: every open item with its figure
