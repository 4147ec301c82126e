# Chaffinch-RXDSP

Chaffinch-RXDSP is the burst-mode duobinary upstream receiver for one 50G-PON
OLT port. Every 1244.16 MHz clk_rx cycle it takes twenty 6-bit ADC samples,
equalizes them with a five-tap feed-forward filter, decides each symbol on
three levels, decodes precoded duobinary to bits and gears the bits out to the
framer at 80 per 311.04 MHz cycle. A burst controller loads each ONU's presets
before its preamble and writes the converged values back at burst end. The
block is one flat level, `rxdsp`, in ASAP7 with nine SRAM macros. Since there
is no hierarchy, the flat timing of the block is the sign-off timing itself.

![Routed layout, run 23](doc/img/rxdsp_routed.png)

The picture (`make eco2-picture`) shows the routed design of release 1.5,
the statistics length ECO on the release 1.4 database (run 23, commits
cddbae9 to e0547db; run 24 drew the same bytes): capture banks along the north edge, the per-ONU and
eye memories along the south edge, the PLL keep-out at the north-west
corner and the M9 straps. Signal wires are on M2 to M7 only.

## Status

Release 1.5 mends one RTL fault of release 1.4 as an ECO on the routed
release 1.4 database. The length field of the statistics word saturates
at 65535 for a burst of 131,072 groups or more that ends at the next
start, where release 1.4 stored 0 (specification 5.5, 5.8). The other
counts that stop at their top value were read, and none of them wraps.

rtl/, the flow, the constraints and views/ are those of release 1.4
(run 21, commit 018cf5c), and `make final` rebuilds its database. tb/ is
the release 1.4 bench with one more test at the end of run eye (commit
aaea02b), which no stage of the database reads. The
change and its testbench test are eco/eco2_rtl.patch and
eco/eco2_tb.patch, which make applies to a copy in build/eco2/src. The
test fails on the release 1.4 RTL and passes on the patched RTL and the
ECO netlist. eco/eco2.tcl places the 26 gates of eco/eco2_length.v on
free sites in front of the 16 length registers and routes the 65 touched
nets again, and the flow's routed-wire and final stages then run on that
database (eco/eco2.mk). The ECO has its own sign-off configuration,
signoff/rxdsp_eco2.toml, with the locked limits of the block, a [frozen]
table against the release 1.4 database and its own goals: no cell moved,
at most 52 cells added and at most 104 nets routed again. The record is
"Run 23: Release 1.5, Statistics Length ECO on the Release 1.4 Database"
in runs/.

The release goes on from the release 1.4 database because it is the best
routed database on the three targets that three attempts have missed:
the signed crossing targets, the hold buffers on SRAM inputs and the hold
buffers in all (signoff/pending). The ECO added no hold buffer, and each
of these figures is release 1.4's.

eco/ also holds the scripts and patches of the release 1.2 ECO on the
routed release 1.1 database. Releases 1.3 and later rebuild that change
from synthesis, and no make target or CI step uses them. They run at
commit 0941560.

| Figure | Release 1.1 (run 15) | Release 1.2 (run 17) | Release 1.3 (run 19) | Release 1.4 (run 21) | Release 1.5 (run 23, ECO) |
|---|---|---|---|---|---|
| hold buffers, bound 1,300 | 2,175 | 2,175 (the ECO added none) | 1,456 | 1,377 | 1,377 (the ECO added none) |
| hold buffers on shift paths, bound 100 | 783 | 783 | 26 | 14 | 14 |
| hold buffers on SRAM inputs, bound 276 | 553 | 553 | 468 | 438 | 438 |
| placed cells | 49,870 | 49,959 | 49,229 | 49,219 | 49,245 |
| cell area | 7,075.0 um2 | 7,085.8 um2 | 7,018.3 um2 | 7,017.4 um2 | 7,019.6 um2 |
| power at the workload | 61.0 mW | 61.0 mW (61.010) | 61.03 mW | 61.23 mW | 61.23 mW |
| setup, worst (func, SS) | +18.0 ps | +17.5 ps | +9.1 ps | +8.4 ps | +8.4 ps |
| hold, worst (FF) | +2.46 ps | +1.94 ps | +2.97 ps | +5.67 ps | +5.64 ps |
| static IR drop, VDD | 1.58% | 1.58% | 1.61% | 1.52% | 1.52% |
| signed crossing targets at SS | 299 of 712 | 300 of 712 | 381 of 712 | 618 of 712 | 618 of 712 |

The shift class is met, and the SRAM class and the block total are not.
The misses stand in signoff/pending with their causes and the attempts
made. Power at the workload is 61.23 mW, above release 1.2's 61.01 mW
(signoff/pending).

The sign-off command gave SIGNOFF PASS on both levels of run 24, one
`make signoff` of commit aaea02b in a checkout whose build folder started
empty: rxdsp, the release 1.4 database rebuilt from the committed sources
(30 checks, with the planted eye-count faults), and rxdsp_eco2, the ECO (30
checks, with frozen and the ECO's goals: 26 cells added, none moved or
resized, 93 nets routed again). Every own check of both passed. Run 24
gave every figure of run 23 again, apart from branch coverage, which the
new eye test raised. The signed crossing targets, the hold-buffer
targets and the power target stand open in signoff/pending, so the block
is not signed off as a whole.

Every figure in the table below comes from run 24: bench, coverage,
mutants, layout, timing and power from the ECO's sign-off run, and the
clock, crossing and floorplan figures from the own checks of the ECO in
the same `make signoff`. Timing is with extracted parasitics and 5% OCV.
The SRAM timing views are typical-only, so paths through the SRAMs, power
and drop are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput at the framer port | 20 symbols per clk_rx cycle | 20 | bench run workload |
| threshold-acquisition loop | 6 clk_rx cycles or fewer | 5 | bench run threshold |
| announcement to presets loaded | 5 clk_div4 cycles or fewer | 3 | bench run offsets |
| RTL lines and branches covered | 90% | 98.0% and 96.5% | sign-off coverage |
| mutants caught | 85% and 70% (control) | 100% and 100% (30 of 30, 20 of 20) | sign-off mutants |
| outline | 23,359 um2, 1.25 tall to wide | 136.674 x 170.910 um, 23,359 um2 | sign-off goals |
| placed cells | about 50,000 | 49,245 | floorplan-final |
| setup, both modes, SS TT FF | met | +8.4 ps worst (func, SS) | sign-off slack |
| hold, both modes, SS TT FF | met | +5.64 ps worst (func, FF, fr_data output hold) | sign-off slack |
| rx_sample window from the clk_rx pin | 30 to 330 ps | met | sign-off sdc |
| insertion delay, clk_rx | 350 ps | 329.9 ps at SS, 197.8 at FF | clock-report |
| insertion delay, clk_div2 | 420 ps | 302.3 ps at SS, 192.4 at FF | clock-report |
| insertion delay, clk_div4 | 420 ps | 347.0 ps at SS, 234.5 at FF | clock-report |
| skew within each domain | 80 ps | clk_rx 67.6, clk_div2 50.6, clk_div4 69.7 ps at SS | clock-report |
| crossing-flop skew, clk_rx and clk_div2 | 80 ps | -53.7 to 7.1 ps at SS, -33.3 to 9.6 at FF | clock-report |
| crossing-flop skew, clk_rx and clk_div4 | 80 ps | -59.3 to 12.5 ps at SS, -59.6 to 27.3 at FF | clock-report |
| signed crossing targets, capture 20 to 60 ps ahead | every pair | **618 of 712 pairs** at SS (open) | clock-report |
| SLVT share | 35% of cells | 4.6% of 49,245 cells | floorplan-final |
| static IR drop | 3% per rail | 1.52% (10.6 mV, VDD), 1.48 points of margin | sign-off ir |
| power at the workload | reported, at most release 1.2's 61.01 mW (release 1.3 target) | **61.23 mW** (open) | sign-off power |
| router markers, DRC | none | 0, 0 | sign-off routing, drc |
| hold buffers | at most 1,300 (release 1.3 target) | **1,377** (open) | hold-buffers |

### Closed

- Eye counts at the top of their range: bench run eye ends with a sweep at EYE_DWELL 65535 on an ONU whose lanes span -127 to 40. Bin 0 reads 1,048,575 (saturated) in both eye memories, and bin 1 reads 1,048,560 (upper) and 983,025 (lower), both with bit 19 set. An accumulator that drops bit 19 of either count at each add passed every earlier run. It now fails run eye, and both such faults stand in signoff/rxdsp.toml as planted faults (tests/cases/eye_upper_count_bit19.patch, eye_lower_count_bit19.patch) that the sign-off faults check plants and expects run eye to catch.
- Statistics length of long bursts (release 1.5, ECO): the length of a burst ended at the next start holds at the group count's top value and saturates to 65535. Bench run loss of the patched copy: a burst of 131,072 groups ended at the next start reads length 65535 and one more burst in its statistics word. The same test fails on the release 1.4 RTL (length 0). Equivalence proves the ECO netlist against the synthesized patched RTL, and the bench passes on it.
- Release on the best routed database: the ECO keeps the placement, the clock tree and every start cell of the release 1.4 database (sign-off frozen), so the signed crossing targets and both hold-buffer figures are release 1.4's. A fresh clone of commit cddbae9 rebuilt that database with `make final` to the same bytes of 6_final.odb, 6_final.def and 6_final.v as the working checkout.
- Core reset before a write-back: the slicer's end thresholds take no reset, and four more registers with the same cause (the slicer's loss-of-signal copy, the capture start, the eye's held result toggle and sweep dwell, the capture staging enable) take the core reset in step with their divided readers. Bench run reset_core: presets or the whole end value at every reset edge from 4L - 8 to 4L - 3, after a normal end and after loss of signal.
- Eye and capture reads after presetn: each unit reports a read in flight, and the access engine hands over the next read only when the unit is idle. Bench runs eye and capture: every read after presetn returns its own word and completes (56 eye trials, 152 capture trials).
- Loss of signal before the next start: counting ends at 4S' + 5, and a loss of signal registered at S' to S' + 2 ends the old burst with fr_burst_end, STATUS.LOS, its statistics and its write-back at S' + 3. Bench run loss: flag edges from 4S' - 5 to 4S' + 7. The model models the case.
- Specification and interface: eleven open points and one wrong bound closed (rst_n completion time, threshold reset value, eye bin order, wait across a core reset, loss of signal at the switch edge, its register edge, STATUS edges, eye dwell field, unaligned addresses, loop registers during a burst, holding registers and resets, CAP_CTRL bits together).
- Crossing race and clk_div2 skew: the eye's sweep dwell is loaded only at odd clk_rx edges, and crossing-race passes on the RTL (31 crossings, 485 launch bits, no race line). A far clock sink's repeater is fed from its leaf's feeding net. The release 1.4 database has no sink beyond 60 um of its leaf buffer, and the clock reports pass (clk_div2 skew 50.6 ps at SS in runs 23 and 24).
- Misses left on the routed wires: the flow's last stage repairs transitions, setup and hold at SS and hold at FF and routes only the changed nets (release 1.4: 18 buffers and 2 resized cells on 32 nets). On the ECO's database the same stage found nothing to repair.
- Hold buffers on shift paths (14 against 100), SRAM clock feeds by timing, scan_clk delay chains into the divided and pclk muxes, and slew repair on the final route, as in release 1.3.
- Static drop, function, threshold loop, reset, insertion delay, crossing-flop skew, crossings and hand-off views, on the ECO's database.

### Open

- Release build: run 24 rebuilt both databases, the views and every check with one `make signoff` from an empty build folder, in the working checkout of commit aaea02b, while only README edits lay uncommitted. No separate fresh clone has run the whole `make signoff` of releases 1.3 to 1.5.
- Scan restitch of the divider flops (design review R4-1): each divider flop ends a chain, and its QN drives the scan_out gate over a long wire around the divider phase buffer, which makes clk_div2 later than the crossing balance planned. In release 1.5, u_clkrst.div4_q ends chain 8 and u_clkrst.div2_q chain 11. Two lower rows (R4-2, R4-5) are open with it.
- Hold buffers on SRAM inputs (438 against 276) and in all (1,377 against 1,300) (signoff/pending). The capture banks and eye memories could not be clocked ahead of their input registers, which the crossing balance puts on early branches, without loading the trunk or the clock mux.
- Power at the workload (signoff/pending): 61.23 mW against release 1.2's 61.01 mW. The differences between the runs since release 1.3 were not traced.
- Setup: +8.4 ps against release 1.2's +17.5 ps. The run 19 record traces the release 1.3 loss to its path, and the rest was not traced.
- Signed crossing targets (signoff/pending): 618 of 712 pairs at SS. The clk_rx to divided hold class (358 buffers) follows the pairs that miss.
- Long-burst test: no run reaches a length of exactly 65,535 or 65,536 groups, and none ends a burst of 131,072 groups or more by loss of signal. The test checks the framer's valid and flag bits during the long burst but not its data.
- ECO checks on RTL: the four-state, reset-phase and crossing-race checks run on the release 1.4 RTL only, and on the ECO's netlist for the first two. The patch changes the next state of 16 clk_div4 registers of the burst controller and no reset or crossing.
- Bench limits: the capture read that never completes is reached only with clk_rx held back against pclk after the capture starts, and the eye test cannot tell a bin's old word from its new one. The long-dwell eye test reads bins 0 and 1 only, and its sweep is still running when the run ends.
- Found and not mended in releases 1.4 and 1.5: a core reset between a write-back's load and its statistics write leaves the statistics unchanged while taps and thresholds hold the end value; two burst-controller registers that finish a memory access take presetn. The model sets STATUS.LATE_START one edge early (not visible in the cases) and raises on one rare announcement sequence.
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
| `make ci` | the test command: lock, design, bench, coverage and mutants, the bench of the ECO's patched copy, synthesis through global placement with the constraint and floorplan checks, the checks' own failure cases, and `signoff run --early` on the placed database |
| `make function` | bench, coverage and mutants only |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make final` | clock tree, hold repair, routing, the timing ECO stages and the GDS of the release 1.4 database |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF per corner and both mode SDCs of that database in build/views |
| `make eco2-final` | the statistics length ECO on that database, to the release 1.5 GDS in build/eco2/flow |
| `make eco2-views` | the release 1.5 hand-off views in build/eco2/views |
| `make eco2-function` | bench, coverage and mutants of the ECO's patched copy |
| `make signoff` | rebuilds both databases to GDS, then runs `signoff run` in full and every own check on each, in one pass from a clean checkout |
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
| `crossing-report`, `crossing-doc` | worst slack and crossing-flop skew per clock pair at SS and FF, no cut or grouped path between the clk_rx clocks, and the crossing report document (build/owndev) |
| `floorplan-final` | utilization, outline, keep-out, routing layers, pin sides, macro orientation and SLVT share on the routed database |
| `liberty-ports` | Liberty port arcs against full timing of the routed design at SS and FF |
| `own-self-test`, `own-cases`, `handoff-cases` | each own check seen to fail on a bad input from tests/cases |

On the ECO's database `make signoff` runs, beside these, `eco2-scan-shift`,
`eco2-reset-fourstate` and `eco2-reset-phase` on its netlist, and
`eco2-clock-report`, `eco2-crossing-report`, `eco2-crossing-doc` (which
writes doc/crossing_report.rst), `eco2-floorplan-final` and
`eco2-liberty-ports` (eco/eco2.mk). The RTL checks run once, on the release
1.4 RTL, since the patch changes only the next state of 16 clk_div4
registers inside the burst controller.

`make hold-buffers`, `make hold-classes`, `make setup-classes` and `make
port-report` print the hold buffers by class, the hold endpoints and worst
hold path per class, the worst setup path per class, and the port slacks
and forwarded-clock latencies, for the run records. `make
eco2-hold-buffers` and `make eco2-port-report` give the same for the
ECO's database. `make eco2-reset-result` writes doc/reset_result.rst from
the ECO's netlist, and `make eco2-picture` writes the routed picture into
build/eco2/flow. `build/` holds every
generated result and is not committed. Each flow stage runs again only when
the content of its inputs changes. The thread counts are pinned in the
makefiles (4 up to placement, 12 from the tree on), since a stage repeats
its database exactly only at a fixed count.

## Hand-off

The release 1.5 hand-off is the ECO's: views/eco2/ holds its LEF and its
Liberty views at SS and FF, generated by `make eco2-views` from the ECO's
database, and `make eco2-views` writes its GDS, netlist, SPEF and SDC
files into build/eco2/views. views/ holds those of the release 1.4
database under it. Sign-off compares each with the rebuilt files. The LEF
equals that of releases 1.1 to 1.4 but for its title line, since pins,
outline and obstructions are unchanged. GDS, netlist and SPEF are not
committed. The constraints by mode are in constraints/, with a reason
beside every exception, and the crossing report of release 1.5 is
doc/crossing_report.rst.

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
