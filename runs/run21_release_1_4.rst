======================================================
Run 21: Release 1.4, Eye Dwell and ECO on Routed Wires
======================================================

1 Change
========

Run 21 rebuilds release 1.4 from synthesis after two own checks of run 20
failed ("Run 20: Release 1.4, Three RTL Faults Mended").

**Eye dwell (RTL).** The eye monitor's sweep dwell keeps its value through
a core reset since release 1.4. The first clk_rx update after the reset is
a clk_div4 rise, and there the dwell took the reset value of its source
register, while the eye memories' write data take it on clk_div4: the own
check crossing-race reported 6 race lines. The dwell is now loaded only at
odd clk_rx edges, where clk_div4 never rises (commit 0ad5be0). A sweep
starts at least two edges after the dwell's source takes a new EYE_DWELL,
so an odd edge loads it first. crossing-race on the RTL then passed (31
crossings, 485 launch bits, no race line), and the bench passed.

**Far clock sinks (flow).** In run 20 the ECO gave a far capture read-bank
flop a repeater on its own leaf net, which put a second buffer in its
clock path and made it the latest clk_div2 sink by 31 ps (clk_div2 skew
90.8 ps at SS against 80). The repeater is now fed from the net that
feeds the leaf buffer (commit 1cdc690). On the run 20 database, read at SS
with the new nets unwired, the flop's clock arrival fell from 326.6 to
276.4 ps. In run 21 no sink lay beyond 60 um of its leaf buffer, so the
step moved none.

**Repairs on the routed wires (flow).** The third pass added the ECO stage
described in section 2.

2 Build
=======

Run 21 ran in the working checkout. Synthesis and every later stage ran
again, since the RTL changed. Synthesis took 2 minutes, global placement
11 at 4 threads, the tree 7, global routing 3 and detailed routing 21 at
12 threads; the first pass took 87 minutes from synthesis to the GDS. The
tree stage predicted 634 of 712 crossing pairs on their signed target for
the routed design.

**First pass.** After the ECO's full route and the Vt swaps, one shift hold
path read -3.0 ps at FF in the flow: scan_in[6] to the SI pin of
u_gearbox.group_data[14], the first flop of chain 6, which sits on a
crossing leaf delay of its clk_rx leaf. The port net carries 35 ps of wire
at FF, and it came out of the final route at least 11 ps slower than the
hold repair had estimated before that route.

**Second pass.** A stage was added that repairs hold misses at FF on the
routed wires' parasitics and routes only the nets whose pins changed
(global_route -start_incremental and -end_incremental, then
detailed_route on the routed database). It took 2 buffers and 4 nets in
shift, routed them with no violation in 14 minutes, and read +5.2 ps.
The sign-off command then failed two checks of 29 (views committed
beforehand):

- slack: setup in func at SS, -19.6 ps on 11 endpoints, all from
  u_align.word[104] into filter lanes 17 to 19 through one placement
  buffer whose net of 31 fF reached both lane groups; shift hold at SS,
  -13.7 ps on 7 endpoints, from scan_in ports into first chain flops on
  crossing leaf delays; shift hold at TT, -0.4 ps on one such endpoint.
- electrical: one scan net's transition, 339.1 ps at the SI pin of
  u_ffe.taps_group[126] at SS against 320.

Every ECO stage before judged hold at FF alone, and no stage after the
tree repaired setup or transitions at SS. The other 27 checks passed, and
the own checks scan-shift, reset-fourstate, reset-phase, crossing-race and
clock-report passed on that database (clock report 10 of 10).

**Third pass.** The stage became flow/eco_routed.tcl with four sessions,
each with one corner and one mode: SS func, SS shift, FF func and FF
shift. At SS a session repairs transitions above 95% of the limit, setup
below 2 ps (to a 5 ps margin) and hold below 2 ps (to 5 ps); at FF, hold.
The first three sessions only place their repairs and list the nets whose
pins changed, and the last routes them. The first attempt crashed in the
SS shift session (signal 11), because the timer frees one search's paths
at the next; each search is now read out at once (commit b808674). The
run then went on from the database of the Vt swap stage:

========================  =================================================
Session                   Repair
========================  =================================================
SS, func                  setup -19.5 ps on 12 endpoints, 6 pins over
                          304 ps: 8 buffers on 4 nets (repair_design) and 2
                          cells resized, setup +8.3 ps before routing
SS, shift                 hold -18.4 ps on 10 endpoints: 10 hold buffers,
                          +9.6 ps before routing
FF, func                  none (hold +5.7 ps)
FF, shift                 none (hold +5.7 ps); 32 nets routed, no
                          violation, in 11 minutes
========================  =================================================

3 Results
=========

The third pass gave SIGNOFF PASS in one ``make signoff`` with its views
committed beforehand (29 checks passed), and every own check of that run
passed. The figures against run 20 are given below, timing from the
sign-off run and the rest from the own checks and ``make hold-buffers``.

==================================  ==============  ==============
Figure                              Run 20          Run 21
==================================  ==============  ==============
setup, worst (func, SS)             +7.1 ps         +8.4 ps
hold, worst (FF)                    +2.17 ps        +5.67 ps
hold buffers                        1,372           1,377
shift / SRAM / clk_rx to divided    24 / 445 / 446  14 / 438 / 358
ports / within one clock / other    211 / 155 / 91  204 / 263 / 100
placed cells                        49,005          49,219
cell area                           6,996.6 um2     7,017.4 um2
power at the workload               60.97 mW        61.23 mW
static drop, VDD / VSS              1.60% / 1.50%   1.52% / 1.46%
clk_div2 skew at SS                 90.8 ps         50.6 ps
signed crossing targets at SS       343 of 712      618 of 712
==================================  ==============  ==============

The worst setup path runs from u_align.word[105] into filter lane 17
(rows[11]), in the group of paths that the SS session repaired, and the
worst hold paths from an eye memory's
address register into its SRAM and from u_gearbox.fr_data[77] to its
port. Bench (12 runs), coverage (98.0% of lines, 95.6% of branches) and
mutants (30 of 30, 20 of 20) passed on the RTL, and the bench on the
synthesized and the final netlist. The own checks passed: scan shift
through all 32 chains (1,160 cycles), four-state and phase reset on RTL
and netlist, crossing race on the RTL, clock report (10 of 10 items at SS and at FF),
crossing report, floorplan, Liberty ports and the self-tests.

The signed crossing targets were met on 618 of 712 pairs at SS (297 of
327 clk_rx to clk_div2, 211 of 269 clk_rx to clk_div4, 40 of 46 clk_div2
to clk_rx and 70 of 70 clk_div4 to clk_rx), against the tree stage's
prediction of 634 and run 20's 343. The same flow gave both runs' trees;
why this placement let the routed design keep the balance so much better
was not traced. The clk_rx to divided hold class fell from 446 to 358
buffers with it.

4 Not done
==========

- The power at the workload rose from 60.97 to 61.23 mW, above release
  1.2's 61.01 mW; the SRAM-input and total hold-buffer targets and the
  signed crossing targets stay open (signoff/pending). The split of the
  power difference between the new placement and the ECO repairs was not
  measured.
- The sessions of the last ECO stage judge the nets that earlier sessions
  changed on the parasitics of the wires before the change, since those
  nets are routed only in the last session.
- The divider flops still end two scan chains (design review R4-1).
- No fresh-clone build of release 1.4 was run, so no second build has
  shown that the flow repeats the run 21 database.
- The bench limits and the weaknesses listed in the run 20 record stand.
