======================================================
Run 22: Release 1.5, Statistics Length of Long Bursts
======================================================

1 Change
========

Release 1.5 mends one RTL fault of release 1.4. The length field of an
ONU's statistics word must saturate at 65535 (Chaffinch-RXDSP
Specification, sections 5.5 and 5.8). In the burst controller the group
count is 17 bits wide and stops at its top value, 131,071, and the length
of a normal end was taken as that count plus one in 17 bits. At the top
value the sum wrapped to 0, the saturation compare saw 0, and a burst of
131,072 groups or more that ended at the next start was stored with
length 0. A burst ended by loss of signal takes the count minus two and
was not affected. The length of a normal end now holds at the count's top
value, so the compare saturates it (commit d117567).

The other counts of the RTL that stop at their top value were read. The
announcement wait is only subtracted from the offset and compared with 5,
the adaptation's edge count is compared with limits of at most 8,196, and
the slicer's word index with limits of at most 16,380. A stopped count
gives the same result as the true one in each of these compares, and none
is incremented again. The eye totals and the other statistics fields
already saturate. The reference model takes the length as the lesser of
the burst's groups and 65535, so it needed no change.

A test was added to the bench's loss run (commit 4554e0e). With every loop
off and loss of signal off, ONU 6 starts at S, ONU 7 is presented with
offset 65535 and taken at once, so ONU 6 ends at S + 131,072. The framer
flags are checked on every clk_div4 cycle of the burst, and ONU 6's
statistics word must then read its known word with one more burst and
length 65535. The loss run grew from 20 to 443 us of simulated time.

================================  ===============================================
RTL                               Bench run loss
================================  ===============================================
release 1.4 (commit da27f34)      ``BENCH FAIL long burst: ONU 6 statistics
                                  length field 0 after 131072 groups, expected
                                  65535``, the other 11 runs pass
release 1.5 (commit d117567)      12 of 12 runs pass
================================  ===============================================

2 Build
=======

Run 22 ran in the working checkout with the flow of run 21. Synthesis and
every later stage ran again, since the RTL changed. The flow took 100
minutes from synthesis to the GDS: global placement 13 at 4 threads, the
tree 9, global routing 3 and detailed routing 23 at 12 threads. The tree
stage predicted 534 of 712 crossing pairs on their signed target for the
routed design (run 21: 634). No clock sink lay beyond 60 um of its leaf
buffer. The last ECO stage made the repairs below on the routed wires.

========================  =================================================
Session                   Repair
========================  =================================================
SS, func                  8 pins over 304 ps (fe_phase[0] at 366 ps): 4
                          buffers on 6 nets, setup +7.4 ps before routing
SS, shift                 hold -19.2 ps on 8 endpoints (scan_in ports into
                          first chain flops): 8 hold buffers
FF, func                  none (hold +2.9 ps)
FF, shift                 hold -1.5 ps on 12 endpoints (capture write data
                          into bank 2 and 3 input registers): 22 hold
                          buffers; 66 nets routed, no violation
========================  =================================================

3 Results
=========

The first pass gave SIGNOFF PASS in one ``make signoff`` with its views
committed beforehand (29 checks passed), and every own check of that run
passed. The figures against run 21 are given below, timing from the
sign-off run and the rest from the own checks and ``make hold-buffers``.

==================================  =====================  =====================
Figure                              Run 21                 Run 22
==================================  =====================  =====================
setup, worst (func, SS)             +8.4 ps                +7.3 ps
hold, worst (FF)                    +5.67 ps               +2.92 ps
hold buffers                        1,377                  1,461
shift / SRAM / clk_rx to divided    14 / 438 / 358         24 / 446 / 432
ports / within one clock / other    204 / 263 / 100        213 / 251 / 95
placed cells                        49,219                 49,270
cell area                           7,017.4 um2            7,019.9 um2
SLVT share                          4.6%                   4.4%
power at the workload               61.23 mW               61.15 mW
static drop, VDD / VSS              1.52% / 1.46%          1.68% / 1.39%
skew at SS, clk_rx / div2 / div4    67.6 / 50.6 / 69.7 ps  67.7 / 57.5 / 72.6 ps
signed crossing targets at SS       618 of 712             389 of 712
bench simulation (12 runs)          8.8 s                  13.8 s
lines / branches covered            98.0% / 95.6%          98.0% / 96.0%
==================================  =====================  =====================

The worst setup path runs from u_align.tail[19] into filter lane 1
(rows[10]), and the worst hold path is the output hold of fr_data[77] at
FF. Bench (12 runs), coverage and mutants (30 of 30, 20 of 20) passed on
the RTL, and the bench on the synthesized and the final netlist from four
starts each. The own checks passed: scan shift through all 32 chains
(1,160 cycles), four-state and phase reset on RTL and netlist, crossing
race on the RTL (31 crossings, 485 launch bits, no race line), clock
report (10 of 10 items at SS and at FF), crossing report, floorplan (33
of 33), Liberty ports and the self-tests.

The signed crossing targets were met on 389 of 712 pairs at SS (164 of
327 clk_rx to clk_div2, 112 of 269 clk_rx to clk_div4, 46 of 46 clk_div2
to clk_rx and 67 of 70 clk_div4 to clk_rx). The tree stage predicted 534,
and run 21 met 618 with the same flow. The clk_rx to divided hold class
rose from 358 to 432 buffers with the misses. The setup slack of the
``mac_`` inputs at SS fell from 759.1 to 580.5 ps.

4 Not done
==========

- The rise of the crossing misses and hold buffers against run 21, and
  the fall of the ``mac_`` input slack, were not traced. They come with
  the new placement of a changed netlist, and the flow did not change.
- The power at the workload (61.15 mW), the SRAM-input and total
  hold-buffer targets and the signed crossing targets stay open
  (signoff/pending).
- No run reaches a length of exactly 65,535 or 65,536 groups, and no run
  ends a burst of 131,072 groups or more by loss of signal. Each would add
  about 200 to 400 us to a bench run. The long burst's test checks the
  framer's valid and flag bits but not its data, and ONU 7's burst is
  still running when the run ends.
- The divider flops still end two scan chains (design review R4-1): in run
  22, u_clkrst.div4_q ends chain 11 and u_clkrst.div2_q chain 27.
- No fresh-clone build of release 1.5 was run.
- The bench limits and the weaknesses listed in the run 20 record stand,
  except the statistics length, which this run mends.

5 Outcome
=========

The signed crossing targets and the hold-buffer targets stand open after
three attempts, and the requirements let a release go on only from the
best routed database for such targets. Run 22 fell below run 21 on each
of them, so release 1.5 was made again as an ECO on the run 21 database
("Run 23: Release 1.5, Statistics Length ECO on the Release 1.4
Database"), and this run's views and documents were replaced by that
run's.
