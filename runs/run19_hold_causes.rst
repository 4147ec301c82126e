=====================================================
Run 19: Hold Buffers at Their Causes, Release 1.2 RTL
=====================================================

1 Starting point
================

Release 1.1 (run 15) holds 2,175 hold buffers in 49,870 cells. The
``make hold-buffers`` report on its final database splits them by the first
class that a buffer chain's sinks fall in, and the tree stage's database
(4_cts.odb, after the flow's hold repair) gives the same split before the
routed ECO stages add theirs.

==============================  ============  =============
Class                           Tree stage    Final
==============================  ============  =============
SRAM inputs                     516           553
shift paths (scan data in)      775           783
clk_rx to a divided clock       291           300
a divided clock to clk_rx       119           119
ports                           186           220
within one clock                170           170
other paths                     29            30
total                           2,086         2,175
==============================  ============  =============

A buffer that feeds a scan input and a functional input on one QN net is
counted as shift. Of the 775 shift buffers at the tree stage, 635 fed only
scan inputs, 75 also fed a path within one clock, 58 also a clk_rx to
divided-clock path and 7 a port or a divided to clk_rx path.

The new report ``make hold-classes`` lists the hold endpoints below the
flow's 10 ps margin at FF and the worst path of each class, before the
repair (4_1_cts.odb, flow constraints with both modes, placement
estimate). The endpoints of release 1.1 are given below.

==============================  =========  ==========  =================================================
Class                           Endpoints  Worst (ps)  Worst path
==============================  =========  ==========  =================================================
SRAM inputs                     976        -33.1       capture bank 3 wdata_q[3] to its SRAM's wd_in[3]
shift paths                     1,658      -65.9       the clk_div4 divider flop to the eye enable's SI
clk_rx to a divided clock       459        -30.9       capture read data (clk_div2) to rd_data (clk_div4)
a divided clock to clk_rx       114        -51.7       capture staging_on (clk_div2) to staging_enable
ports                           144        -60.2       mac_ann_valid to the burst wait counter
within one clock                273        -68.5       APB write data to the register file, in shift
other paths                     2          -83.7       APB blocked flag to its clk_rx synchronizer
==============================  =========  ==========  =================================================

2 Causes
========

**Shift paths.** The chains were stitched by location after global
placement. Consecutive flops then sat on leaves of the tree whose arrivals
differ, and the direct QN to SI link has about 14 ps of hold slack at FF on
one leaf, before the 10 ps margin and the OCV of the clock path that two
leaves do not share. A link to a later leaf took a buffer.

**SRAM inputs.** The tree hook hung each SRAM clock pin on a buffer fed
from the net above its nearest register leaf, before the crossing balance.
The balance then moved the SRAM's input registers, which are also crossing
capture flops in the capture row, onto early branches. Capture bank 3 was
clocked 42 ps after its wdata_q registers at FF (177.9 against 136.0 ps),
where the SRAM's 50 ps hold and the 10 ps uncertainty want it ahead of
them, so nearly every input pin took a buffer. The SRAM's hold figure is
typical-only and its delays carry the 10% derate, which does not touch the
hold check itself.

**A divided clock to clk_rx.** All 119 buffers served shift. scan_clk
reached the four clock muxes within 12 ps, while in func the divided muxes
see their clock a divider later than the clk_rx mux. The divided trees,
shallower than clk_rx's, therefore clocked their flops about 80 ps ahead
of the clk_rx flops in shift (capture staging at FF: 181.2 against 263.4
ps), and the functional paths between the trees, which shift times as
well, missed hold. The pclk flops led the clk_div4 flops by 116 ps in the
same way (APB write data to the register file, -67.6 ps).

**Ports.** The ``mac_`` inputs count from fr_clk at the pin, and the fr_clk
pin leads the burst registers by design so that the far end's hold holds
without delay cells (integration notes, section 4). The inputs therefore
take their hold delay inside the block. The scan_in ports count from the
mean scan_clk arrival with a minimum of 0. These causes lie in the plan,
not in the flow, and were left.

**clk_rx to a divided clock.** The capture flops of the crossings that
miss their signed target (413 of 712 pairs in release 1.1) are clocked
after their launch flops, and the misses are open in signoff/pending. The
count follows the few picoseconds by which each group misses, not the
number of pairs, and it was not chased here.

**Within one clock and other paths.** The worst paths were shift-mode
paths between the pclk and clk_div4 trees, and the APB blocked flag into
its clk_rx synchronizer, also in shift. Their cause is the scan_clk skew
above.

3 Fixes
=======

Three changes went into the tree hook (flow/cts.tcl), in this order after
the crossing balance:

- cts_sram.tcl chooses each SRAM buffer's feed by timing among the tree nets
  above the leaves of the SRAM's input registers, through a second buffer
  beside the feed's driver, so that the feed takes one pin, and keeps the
  latest feed that puts the pin 25 ps (SS, estimated) ahead of the
  earliest input register, or else the earliest feed.
- cts_scan_clock.tcl puts a chain of BUFx2 cells on the scan_clk input of
  the clk_div2 and clk_div4 muxes, which puts each as far behind the
  clk_rx mux in shift as the divider does in func (7 cells, 134 ps at SS,
  each), and one on the pclk mux that brings the mean pclk flop arrival
  to the clk_div4 flops' mean (12 cells, 232 ps).
- scan_order.tcl restitches the chains of each domain from whole leaves.
  The leaves are taken in falling order of their latest arrival and each
  goes to the chain with the most room left, so a chain passes from leaf
  to leaf downwards in steps of about 1/K of the domain's arrival range for
  K chains. The chain count (32), the domains and every chain's length stay
  as stitched, and no chain ends on a synchronizer's first stage. 6,106 of
  the 6,401 links stay on one leaf, the largest rise in arrival along a
  chain is 7 ps (inside a leaf), and the flop-to-flop length grew from
  21.6 to 26.5 mm.

4 Trials at the tree stage
==========================

Each trial ran synthesis to the tree stage and the flow's hold repair on
the release 1.2 RTL. The buffers by class of each trial's 4_cts.odb are
given below, with release 1.1 beside them.

=================  =====  =====  ======  ======  =====  =====  =====  =====
Trial              SRAM   shift  rx to   div to  ports  same   other  total
                                 div     rx             clock
=================  =====  =====  ======  ======  =====  =====  =====  =====
release 1.1        516    775    291     119     186    170    29     2,086
1                  244    296    515     0       243    250    43     1,591
A                  236    20     612     101     239    305    39     1,552
B                  236    20     609     0       239    248    39     1,391
C (kept)           435    19     407     0       213    232    38     1,344
=================  =====  =====  ======  ======  =====  =====  =====  =====

Trial 1 ordered each chain by arrival within a 4 ps window and fed each
SRAM buffer straight from the tree net that gave the earliest arrival.
Its shift buffers stayed at 296, because the window let consecutive flops
alternate between leaves of nearly equal arrival, where the OCV of the
unshared clock path uses up the 14 ps. Trial A made the chains of whole
leaves, and the shift class fell to 20. Trial B added the scan_clk delays,
which took the 101 divided-to-clk_rx buffers to 0 and 57 within one
clock.

The SRAM feeds of trials 1, A and B put the wire to each SRAM on nets of
the trunk (clknet_0_net342 for three burst memories) and on the early
branches, which loaded them and delayed every sink below, the crossing
capture flops included. The clk_rx to divided class grew to 609, and the
clock report on B's tree-stage database (placement estimate, FF) read a
clk_div4 skew of 98.9 ps against the limit of 80, and clk_rx to clk_div4
crossing flops 6 to 80 ps after their launch. Trial C moved the long wire
behind a feed buffer beside the feed's driver and left the clock muxes,
weak AO22 cells, out of the feeds. Its SRAM class rose to 435 (feeds
chosen: three burst memories 9 to 61 ps ahead of their earliest input
register at SS; the capture banks and eye memories on their first feed,
9 to 14 ps behind), and every other class fell. A fourth feed, one buffer
beside each clock mux shared by the SRAMs of its clock, was timed in a
session on release 1.1's tree-stage database: the capture banks stayed 11
to 31 ps behind their registers, since the mux's one buffer then drove
four long wires, and it was not built.

Trial C is the flow of this run. Its clk_rx to divided class is 116 above
release 1.1's; 58 of those were counted as shift in release 1.1, and the
rest was not traced.

5 Routed passes
===============

Trial C's flow was taken to GDS three times in the working checkout. The
first pass gave a final netlist that Icarus, Verilator and Yosys refused,
because each scan_clk delay cell and its output net had the same name; the
nets were renamed in the commit after d3ebf5e. The second pass failed the
sign-off slew check at FF on 7 pins, 1 to 6 ps over 320 ps, all on one
placement buffer's 67-load net. The ECO's repair_design works on wire-load
estimates once the routed parasitics are read, so it did not see the net,
and the ECO's last session routes every net again. The ECO's first
session now splits any net over 85% of the limit on the routed wires, and
the swap stage takes the driver of a pin still over the limit one Vt lower.
The third pass split that net alone (34 of its 67 loads behind a new
buffer), and the swap stage found nothing to swap. Its figures are those
of run 19.

The sign-off run of the third pass (``make signoff`` with
SIGNOFF_ARGS=--record) started while views/ still held the second pass's
Liberty views, so its rebuilt check failed on 555 and 584 entries; every
other check passed (28). With the third pass's views committed,
``signoff run --only lock,rebuilt,record`` passed rebuilt and lock. The
twelve own checks of ``make signoff`` then ran on the third pass's
database one by one, and each passed: scan-shift, reset-fourstate,
reset-phase, crossing-race, clock-report, crossing-report, crossing-doc,
floorplan-final, liberty-ports, own-self-test, own-cases and
handoff-cases. doc/reset_result.rst and doc/crossing_report.rst were
regenerated from them.

6 Results
=========

The hold buffers of run 19 by class are given below, with release 1.1.

==============================  =============  ======
Class                           Release 1.1    Run 19
==============================  =============  ======
SRAM inputs                     553            468
shift paths (scan data in)      783            26
clk_rx to a divided clock       300            411
a divided clock to clk_rx       119            0
ports                           220            228
within one clock                170            232
other paths                     30             91
total                           2,175          1,456
==============================  =============  ======

The ECO stages added 96 hold buffers (49 in func, 47 in shift) to the
tree stage's 1,344, and one slew buffer. The endpoints left below the 10
ps margin on the final database (sign-off extraction, FF), in func and in
shift, and the worst slack of each class in ps are given below, against
release 1.1's final database.

============================  ========================  ========================
Class                         Release 1.1               Run 19
============================  ========================  ========================
SRAM inputs                   6 and 6, +2.5             15 and 15, +5.1
shift paths                   126 and 114, +4.3         38 and 38, +7.0
clk_rx to a divided clock     35 and 0, +4.4            19 and 0, +4.4
ports                         5 and 22, -4.2 (shift)    1 and 0, +10.0
within one clock              7 and 0, +7.8             11 and 0, +3.0
other paths                   10 and 9, +7.7            0 and 16, +0.8 (shift)
============================  ========================  ========================

The -4.2 ps of release 1.1 on apb_prdata[9] in shift is this report's
reading with the flow's own constraints. Sign-off, with its own port
budgets, passed release 1.1's hold at +2.46 ps.

The timing of run 19 by mode and corner, from its sign-off run with
extracted parasitics and 5% OCV, is given below (ps).

=====  ======  =========  =========  =========
Mode   Check   SS         TT         FF
=====  ======  =========  =========  =========
func   setup   +9.1       +175.2     +171.3
func   hold    +19.8      +12.1      +3.0
shift  setup   +746.0     +764.2     +772.9
shift  hold    +4.8       +5.8       +3.0
=====  ======  =========  =========  =========

Setup at SS fell from +17.5 ps (release 1.2) to +9.1 ps, 8.4 ps over the
5 ps allowed. The worst path runs from u_align.word[14] through a
placement buffer into filter lane 6 (rows[42]). Its launch flop is an
SDFHx1 whose QN carries 14.3 fF over 8 loads with a 185 ps transition,
and the flow did not upsize it. The QN net's scan link goes to
u_align.word[15] on the same leaf, so the restitched chain is not on this
path. The synthesis and placement are new with the release 1.2 RTL, and
the cause of the loss beyond this path was not traced.

Other figures of run 19: 49,229 placed cells (49,959 in release 1.2),
7,018.3 um2 of cell area (7,085.8), 61.03 mW at the workload (61.01),
static drop 1.61% on VDD and 1.45% on VSS, routed wire length 301.3 mm
(293.9). The scan shift passed through all 32 chains of the final netlist
in 1,160 cycles; the chain lengths are those of the placement stitch (120
for chain 0, 92 for chain 4, 186 to 216 for the others).

7 Not done
==========

- The fresh-clone release build of release 1.3 was not run in this
  session, so no second build has shown that the flow repeats the run 19
  database.
- The SRAM class, the block total and the power miss their targets
  (signoff/pending).
- The clk_rx to divided class grew by 111 against release 1.1; 58 of
  release 1.1's shift buffers also served such paths. A review of the
  change found one cause in the restitch (design review R4-1): each divider
  flop has the latest clk_rx leaf in arrival order and ends a chain, so its
  QN drives a scan_out gate over a long wire (16.2 fF on the clk_div2
  divider net) around the divider phase buffer, and clk_div2 reaches its
  sinks about 13 ps later than the crossing balance planned. The divider
  flops should stay out of the restitch. This was found after run 19 and
  is not fixed.
