======================================================================
Run 23: Release 1.5, Statistics Length ECO on the Release 1.4 Database
======================================================================

1 Change
========

Release 1.5 mends the statistics length of long bursts (Chaffinch-RXDSP
Specification, sections 5.5 and 5.8). Run 22 laid the mended RTL out from
synthesis with the flow of run 21. It met every limit, but on the three
targets that stand open after three attempts it fell well below run 21,
the release 1.4 build: 389 of 712 crossing pairs on their signed target
against 618, 1,461 hold buffers against 1,377 and 446 on SRAM inputs
against 438. The tree stage had already predicted 534 pairs against 634,
so the fall came with the new placement of the changed netlist. A target
that three attempts have missed goes on from the best routed database,
which is that of run 21, so release 1.5 is now an ECO on it.

The sources from which run 21 was built are back in the tree: burst.sv
and the bench of commit 018cf5c and the release 1.4 views (commit
cddbae9). The RTL change of run 22 and its bench test are
eco/eco2_rtl.patch and eco/eco2_tb.patch, which make applies to a copy in
build/eco2/src.

2 Base database
===============

The release 1.4 database was built again from the committed sources. In
the working checkout the stages up to the Vt swap were taken from a copy
of the run 21 build folder, since their inputs had the same content (make
kept each by its digest), and the routed-wire stage and the final stage
ran again. That stage made the repairs of run 21 again (at SS, 8
buffers on 4 nets in func and 10 shift hold buffers, then 32 nets
routed), and the hold-buffer count of the database equals run 21's in
every class:

=====================================  ========
Class (``make hold-buffers``)          Buffers
=====================================  ========
SRAM inputs                            438
shift paths                            14
clk_rx to a divided clock              358
ports                                  204
within one clock                       263
other paths                            100
total                                  1,377
=====================================  ========

A fresh clone of commit cddbae9 with an empty build folder then ran
``make final`` from synthesis beside the ECO work, at the pinned thread
counts, in 130 minutes. Its 6_final.odb, 6_final.def and 6_final.v are
byte for byte those of the working checkout, and so is every database
compared on the way (synthesis netlist, placement, both tree stages,
global and detailed route, the first ECO stages). Only the GDS differs,
in 1,182 bytes that lie in the date fields of its library and cell
records.

3 ECO
=====

The patch (eco/eco2_length.v) sets every bit of the length registers'
next state where the group count is at its top value at a normal end,
which is where release 1.4 stored the wrapped length 0. It reads the QN
nets of the 17 group-count registers and of the five registers that form
a normal end, and the controller's reset. Synthesis of the patch alone
gave 26 LVT cells: 16 OR2 gates in front of the length registers' D pins,
and 10 gates for the top-value and end terms.

The script (eco/eco2.tcl) took the reset from the rst_div4 buffer tree, at
the net of its 11 that has a load nearest the length registers (0.6 um
away), so that no long wire joins the tree. It placed the new cells on
free sites with every start cell locked (none moved, the farthest 19.5 um
from the length registers), removed the wires of the 65 touched nets and
routed them with an incremental global route and a detailed route on the
routed database. The detailed route took 20 minutes at 12 threads and
ended with no violation and no antenna violation.

The release flow's routed-wire stage (flow/eco_routed.tcl) then ran on the
patched database with its own extraction, one session for each corner and
mode, and found nothing to repair:

========================  ==================  ==================
Session                   Worst setup (ps)    Worst hold (ps)
========================  ==================  ==================
SS, func                  +8.4                +28.8
SS, shift                 +750.8              +10.5
FF, func                  +171.4              +5.6
FF, shift                 +775.8              +5.7
========================  ==================  ==================

The ECO took 33 minutes from the patched synthesis to the GDS, 23 of them
in the patch stage.

4 Results
=========

``RUN_NUMBER=23 SIGNOFF_ARGS=--record make signoff`` ran in the working
checkout with the views of both databases committed beforehand. The
sign-off command gave SIGNOFF PASS on both levels: rxdsp, the release 1.4
database (29 checks), and rxdsp_eco2, the ECO (30 checks). The ECO's
frozen check found no change of ports, pins, pin order, outline, placement
or clock tree against the release 1.4 database, and its goals read 26
cells added, none moved, removed or resized, and 93 nets routed again
(bounds 0, 52 and 104). Equivalence proved all 6,434 registers' next
states and all 131 outputs of the ECO netlist against the synthesized
patched RTL. The bench of the patched copy passed its 12 runs on the RTL,
and on the synthesized and the final netlist from four starts each, with
coverage of 98.0% of lines and 96.0% of branches and mutants 30 of 30 and
20 of 20. The patched bench on the release 1.4 RTL (``ECO2_SRC`` and
``ECO2_PATCHES`` set to the bench patch alone) fails as below, and its
other 11 runs pass.

::

  BENCH FAIL long burst: ONU 6 statistics length field 0 after 131072
  groups, expected 65535 (word 000000040002000a, expected ffff00040002000a)

Every own check passed on both databases: scan shift through all 32
chains (1,160 cycles), four-state and phase reset on the netlists (and on
the release 1.4 RTL), crossing race on the release 1.4 RTL, clock report
(10 of 10 items at SS and at FF), crossing report (26 of 26), floorplan
(33 of 33), Liberty ports (9 of 9) and the self-tests. The figures are
given below, timing and power from the sign-off runs and the rest from
the own checks and ``make hold-buffers``.

==================================  =====================  =====================
Figure                              Release 1.4 database   ECO (release 1.5)
==================================  =====================  =====================
setup, worst (func, SS)             +8.4 ps                +8.4 ps
hold, worst (FF)                    +5.67 ps               +5.64 ps
hold buffers                        1,377                  1,377
shift / SRAM / clk_rx to divided    14 / 438 / 358         14 / 438 / 358
placed cells                        49,219                 49,245
cell area                           7,017.4 um2            7,019.6 um2
SLVT share                          4.6%                   4.6%
power at the workload               61.227 mW              61.227 mW
static drop, VDD / VSS              1.52% / 1.46%          1.52% / 1.46%
skew at SS, clk_rx / div2 / div4    67.6 / 50.6 / 69.7 ps  67.6 / 50.6 / 69.7 ps
signed crossing targets at SS       618 of 712             618 of 712
bench simulation (12 runs)          10.7 s                 15.3 s
lines / branches covered            98.0% / 95.6%          98.0% / 96.0%
==================================  =====================  =====================

The release 1.4 column equals run 21 in every layout, timing and power
figure that its record gives. The bench simulation time depends on the
load of the machine. Against run 22, the new layout of the same change, the ECO keeps
229 more pairs on their signed target and 84 fewer hold buffers. The
worst setup path runs from u_align.word[105] into filter lane 17
(rows[11]), and the worst hold path is the output hold of fr_data[77] at
FF, as in run 21.

5 Not done
==========

- The signed crossing targets, the SRAM-input and total hold-buffer
  targets and the power target stay open with release 1.4's figures
  (signoff/pending).
- The RTL own checks (four-state, reset phase and crossing race) ran on
  the release 1.4 RTL only. The patched RTL differs in the next state of
  the 16 length registers, which take no reset change and cross no clock.
- No fresh clone ran the whole ``make signoff`` of this commit: the fresh
  clone built the release 1.4 database only, and the ECO, views and
  checks ran in the working checkout.
- The divider flops still end two scan chains (design review R4-1): in
  this database u_clkrst.div4_q ends chain 8 and u_clkrst.div2_q chain 11.
- The gaps of the long-burst test stand: no run at exactly 65,535 or
  65,536 groups, no long burst ended by loss of signal, and no check of
  the framer data during the long burst.
- The bench limits and the weaknesses listed in the run 20 record stand.
