==============================
Release 1.1 of Chaffinch-RXDSP
==============================

1 Release
=========

Release 1.1 is the commit of the repository that adds this record. Its
design and flow are those of commit c91c4c6 (RTL 64ed9c1), and its views
are those of run 14, committed in 21df5ca. Against release 1.0 the flow
builds the same database from any checkout, reads nothing that a sign-off
run wrote, and has M5 straps through the clock root. The cause and the fix
are given in "Runs 13 and 14: Where Two Builds Part, and the Fix".

Two release builds were made from commit 21df5ca, each in a fresh clone
with an empty build folder linked under /var/cache, at the pinned thread
counts, with one ``make signoff`` each. The two builds ran side by side.

=====  ======================================  ===============================
Run    Clone                                   Build folder
=====  ======================================  ===============================
15     /var/cache/rxdsp-release-a              /var/cache/rxdsp-release-a.build
16     /var/cache/rxdsp-release-second-b       /var/cache/rxdsp-release-second-b.build
=====  ======================================  ===============================

2 Stage digests and views
=========================

The table below gives the first 20 hexadecimal digits of the SHA-1 of each
stage's database in both builds and in run 14.

==================  ====================  ====================  ====================
Stage               Run 14                Run 15                Run 16
==================  ====================  ====================  ====================
1_synth             5783ff733d466ce3aaad  5783ff733d466ce3aaad  5783ff733d466ce3aaad
2_floorplan         88a013521a120a108972  88a013521a120a108972  88a013521a120a108972
3_3_place_gp        ff3774c6ac5c1fc1be53  ff3774c6ac5c1fc1be53  ff3774c6ac5c1fc1be53
3_4_place_resized   80674c0fcd5ac425e2d2  80674c0fcd5ac425e2d2  80674c0fcd5ac425e2d2
3_5_place_dp        1fe271e6923fc3c2ed26  1fe271e6923fc3c2ed26  1fe271e6923fc3c2ed26
4_1_cts             f642a65ce74e5b286411  f642a65ce74e5b286411  f642a65ce74e5b286411
4_cts               163fd5620a2f12d2de9e  163fd5620a2f12d2de9e  163fd5620a2f12d2de9e
5_1_grt             7df9a907c5f2f82450c2  7df9a907c5f2f82450c2  7df9a907c5f2f82450c2
5_2_route           02f5e559421136a8dacb  02f5e559421136a8dacb  02f5e559421136a8dacb
5_3_fillcell        5d833eae14c3f92ce3e7  5d833eae14c3f92ce3e7  5d833eae14c3f92ce3e7
5_4_eco_func        0148a45d7f7f28f02a95  0148a45d7f7f28f02a95  0148a45d7f7f28f02a95
5_5_eco_shift       7b524872f4ab71754a4e  7b524872f4ab71754a4e  7b524872f4ab71754a4e
5_route             7b524872f4ab71754a4e  7b524872f4ab71754a4e  7b524872f4ab71754a4e
6_final             e71e6ec73fe919bc63d1  e71e6ec73fe919bc63d1  e71e6ec73fe919bc63d1
==================  ====================  ====================  ====================

The swap stage changed no cell in any of the three builds (0 swaps in
func and in shift), so 5_route equals the ECO's database. The routed
netlist is equal in all three builds.

The LEF and both Liberty views of runs 15 and 16 are byte for byte equal
to the committed ones. The SPEF of the two builds differs only in its date
line, and the GDS in 408 bytes, all in the date stamps of its library
header (2 bytes) and structure headers (406 bytes).

3 Sign-off
==========

The sign-off command of each ``make signoff`` gave SIGNOFF PASS against the
committed views, in the first pass, with the rebuilt views compared:

::

    run 15:  PASS  rebuilt      3 of 3 items passed, 0 s
    run 15:  SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, levels, faults
    run 16:  PASS  rebuilt      3 of 3 items passed, 0 s
    run 16:  SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, levels, faults

The reports of the two runs agree in every figure except the simulator's
run time. The command was then run twice more on the build of run 15,
with ``--record``, whose figures are now in runs/signoff.csv, and with
``--release``:

::

    --record:   SIGNOFF PASS rxdsp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    --release:  SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, levels, faults

4 Own checks
============

Every own check of both ``make signoff`` runs passed, each make ending with
status 0, and the two runs printed the same results. They are given below.

===================  ======  ====================================================================
Check                Result  Figure
===================  ======  ====================================================================
scan-shift           PASS    32 chains, 1,160 cycles, longest chain 216 flops
reset-fourstate      PASS    9 outputs known in 4 phases of 1,024 edges, RTL and final netlist
reset-phase          PASS    31 rst_n and 12 presetn pulses, RTL and final netlist
crossing-race        PASS    31 crossings, 485 launch bits, none changes at a capturing rise
clock-report         PASS    10 of 10 at SS and at FF
crossing-report      PASS    26 of 26 at SS and at FF
crossing-doc         PASS    doc/crossing_report.rst written from run 15
floorplan-final      PASS    33 of 33, SLVT on 4.5% of 49,870 cells, utilization 51.8%
liberty-ports        PASS    9 of 9 at SS and at FF
own-self-test        PASS    each own simulation check fails on its broken copies
own-cases            PASS    4 of 4 failure cases
handoff-cases        PASS    4 of 4 failure cases
===================  ======  ====================================================================

5 Figures
=========

The main figures of both release builds are given below with those of
run 11, the earlier hand-off.

===========================================  ==============  ==================
Figure                                       Run 11          Runs 15 and 16
===========================================  ==============  ==================
worst setup, both modes (ps)                 +11.1           +18.0 (func, SS)
worst hold, both modes (ps)                  +0.36           +2.46 (FF)
placed cells                                 49,925          49,870
cell area (um2)                              7,084.9         7,075.0
static drop, worst rail                      2.50% (VSS)     1.58% (VDD)
margin to the 3% limit                       0.50 points     1.42 points
power at the workload (mW)                   61.1            61.0
SLVT share                                   4.5%            4.5%
hold buffers, total                          2,242           2,175
hold buffers, clk_rx to divided clock        313             300
clk_rx, clk_div2, clk_div4 insertion, SS     326.8/305.8/    325.1/301.5/
(ps)                                         349.4           335.0
clk_rx, clk_div2, clk_div4 skew, SS (ps)     60.0/50.0/65.9  64.5/52.4/49.9
pairs on target at SS                        481 of 712      299 of 712
===========================================  ==============  ==================

The worst drop is now at a clk_rx leaf buffer beside the south SRAMs
(clkbuf_leaf_129_rx_clock_regs, at 49.8 um, 36.5 um), and the root cells
drop 4 to 6 mV. The flow's last timing sessions read the same hold as
sign-off on the final wires: the swap stage read +2.5 ps at FF in func and
in shift, and sign-off reads +2.46 ps in both.

The signed crossing targets are the specification's own design target for
the crossing groups. They are met on 218 of 327 clk_rx to clk_div2 pairs,
2 of 269 clk_rx to clk_div4 pairs, 9 of 46 clk_div2 to clk_rx pairs and 70
of 70 clk_div4 to clk_rx pairs at SS, and hold on the other pairs is met
by hold buffers. They stand in signoff/pending with that figure.

6 Open and not checked
======================

- The signed crossing targets (299 of 712 pairs at SS; run 11 had 481
  with a clock-root order that depended on addresses and cannot be
  rebuilt). The block is therefore not signed off as a whole.
- The flow's shift hold at FF reads 1.2 ps worse than sign-off's on run
  11's database, because the flow holds the clock gates' scan enables at 0
  to time through them.
- The two release builds ran on one machine with one installation of the
  tools. A build on another machine or another tool version was not made.
- The GDS and SPEF carry the date of their build, so they are not equal
  between builds in those records. They are not committed views.
