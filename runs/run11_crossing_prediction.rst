===========================================
Run 11: Crossing Tree on Predicted Arrivals
===========================================

1 Setup
=======

Run 11 is the third attempt at the signed crossing targets, after run 7
and run 10. It was built in a clean clone from commit 2f0450e, with the
build folder of its tree trials copied in up to global routing, whose stage
digests matched. The RTL is that of run 10 (64ed9c1), and only the tree
stage changed (flow/cts_balance.tcl and flow/backend.mk).

Run 10 missed the targets for two reasons that its routed design showed.
The tree stage judged the pairs on the placement estimate, which reads
every clock later than the routed extraction, by amounts that differ
between the branches, so that pairs set inside the window at the tree
stage fell out of it once routed. And the early groups of a divided clock
could not lead their regular tree by more than the domain skew limit, while
the regular divided trees ended 365 ps (clk_div4) after the clk_rx pin. The
medians of estimate minus extraction over the crossing flops of run 10, at
SS, are listed below.

==========================  ==========  =============
Branch                      Flops       Offset (ps)
==========================  ==========  =============
clk_rx                      599         25 (18 to 31)
clk_div2, early branches    297         14 (10 to 24)
clk_div2, regular tree      76          30 (20 to 37)
clk_div4, early branches    91          29 (26 to 30)
clk_div4, regular tree      165         40 (32 to 48)
==========================  ==========  =============

The tree stage of run 11 changes five things.

- Every arrival is judged less the offset of its branch, so that windows
  and limits hold for the routed design. The skew limits keep 10 ps in
  hand, 14 ps on clk_rx, whose routed skew in run 10 was 6 ps above the
  estimate.
- Every buffer of the divided trees is SLVT, as the divider path already
  was. This took the latest regular sinks from 349 to 318 ps on clk_div2
  and from 373 to 339 ps on clk_div4 (prediction), and with them the floor
  of the early groups. A BUFx16f at the clock mux was tried and dropped,
  since its input load slowed the mux and every divided sink by 16 to
  20 ps.
- The ``fr_`` output registers, which capture the gearbox word from
  clk_rx, join the early groups. fr_clk must lead them for the framer's
  hold, so its port buffer is fed from a trunk of its own beside the
  clk_div4 mux, with one repeater halfway.
- Each clk_rx crossing flop takes its own number of leaf buffers, in two
  rounds, instead of one number per leaf. Divided flops that launch to
  clk_rx may take buffers up to their domain's latest regular sink.
- A clk_rx leaf left early by the split takes one buffer, because a leaf
  driver that loses flops drives the rest of them earlier.

2 Tree trials
=============

The trials ran on the placed database of run 10, with the pairs counted as
predicted for the routed design at the tree stage and with the own clock
report on global routes (REPORT_EARLY=1), at SS.

=======================================================  =========  =========  ============
Trial                                                    On target  On target  Tree-stage
                                                         (tree)     (routes)   hold buffers
=======================================================  =========  =========  ============
run 10 tree                                              158        156        2,384
predicted arrivals, ``fr_`` early, own fr_clk            253        not run    not run
clk_rx delays per flop                                   322        not run    not run
SLVT early branches, BUFx16f at the mux                  293        not run    not run
SLVT divided trees, BUFx12 at the mux                    699        568        1,983
clk_rx skew kept 14 ps under the limit, leaf repair      575        421        2,010
=======================================================  =========  =========  ============

The fifth trial read 78.9 ps of clk_rx skew on global routes, and its tree
stage 74.5 ps, which in run 10 would have come out about 6 ps higher once
routed. Its crossing flops cut from the staging leaves had left the rest of
those flops earlier, so the last row holds the clk_rx crossing flops 14 ps
under the limit and delays such leaves. The last row was kept.

3 Results
=========

The first ``make signoff`` of the clean clone ran the command and the own
checks in one pass. The command failed only on the comparison with the
committed views of run 10:

::

    FAIL  rebuilt      0 of 3 items passed, 0 s
            fail views/rxdsp.lef: differs from build/views/rxdsp.lef
    SIGNOFF FAIL rxdsp (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The slack check passed in that pass, so eco-vt, which found no sign-off
parasitics and left the database as it was, had nothing to mend. The views
were then committed (923e643), and ``signoff run --record`` on the same
build gave the verdict below.

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 397 s
    SIGNOFF PASS rxdsp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own clock report on the routed design gave these lines at SS:

::

    clock        sinks   early min    late min    late max        skew   limit
    clk_rx        4438       230.3       266.7       326.8        60.0     350
    clk_div2       784       216.9       255.8       305.8        50.0     420
    clk_div4      1120       241.7       283.4       349.4        65.9     420
    launch > capture       pairs    min (ps)    max (ps)    20-60 ahead
    clk_rx > clk_div2        327       -54.8        29.6     271 of 327
    clk_div2 > clk_rx         46       -27.5       -15.7       42 of 46
    clk_rx > clk_div4        269       -40.2        23.3     100 of 269
    clk_div4 > clk_rx         70       -62.8       -31.8       68 of 70

At FF every limit passes as well (clk_rx, clk_div2 and clk_div4 skew 38.5,
43.3 and 58.5 ps), and 238 pairs lie in the window.

The worst paths of each mode are listed below.

=====  =====  ===============================================================  ==========
Mode   Check  Startpoint to endpoint                                           Slack (ps)
=====  =====  ===============================================================  ==========
func   setup  u_slicer.z[33] to u_slicer.error_sign[4] (SS)                    +11.1
func   hold   u_capture.read_data_div2[42] to read_data_div2[36]/SI (FF)       +0.36
shift  setup  rst_n to u_clkrst.u_rst_sync.stage1_q (SS)                       +748.7
shift  hold   u_capture.read_data_div2[42] to read_data_div2[36]/SI (FF)       +0.36
=====  =====  ===============================================================  ==========

The table below compares run 11 with run 10.

===========================================  ==============  ==============
Figure                                       Run 10          Run 11
===========================================  ==============  ==============
sign-off command                             PASS            PASS
worst setup, both modes (ps)                 +15.9           +11.1
worst hold, both modes (ps)                  +0.35           +0.36
framer output hold at FF (ps)                +13.2           +28.8
placed cells                                 50,450          49,925
cell area (um2)                              7,136.7         7,084.9
static drop, worst rail                      2.33%           2.50%
power at the workload (mW)                   60.9            61.1
hold buffers, total                          2,781           2,242
hold buffers, clk_rx to divided clock        654             313
insertion clk_rx, clk_div2, clk_div4 (ps)    327/331/366     327/306/349
crossing skew clk_rx, clk_div4, SS (ps)      -49.2 to 51.9   -62.8 to 23.3
crossing skew clk_rx, clk_div2, SS (ps)      -40.8 to 45.0   -54.8 to 29.6
pairs on target at SS                        113 of 712      481 of 712
===========================================  ==============  ==============

The hold buffers by class, from ``make hold-buffers``, are listed below.

===============================  ======  ======
Class                            Run 10  Run 11
===============================  ======  ======
SRAM inputs                      685     578
shift paths (scan data in)       792     728
clk_rx to a divided clock        654     313
a divided clock to clk_rx        190     127
ports                            235     243
within one clock                 193     224
other paths                      32      29
total                            2,781   2,242
===============================  ======  ======

The tree stage's hold repair added 2,010 buffers, and the ECO 154 in func
and 78 in shift. The worst setup path of each main class at SS, from
``make setup-classes`` on the sign-off parasitics, is listed below.

==============================  ==============  ==========  ========================================================
Class                           Clocks          Slack (ps)  Startpoint to endpoint
==============================  ==============  ==========  ========================================================
slicer and threshold loop       clk_rx          +11.1       u_slicer.z[33] to u_slicer.error_sign[4]
filter                          clk_rx          +13.3       u_align.word[103] to u_ffe lane 17 rows[6]
eye monitor                     clk_rx          +64.1       u_eyemon.lower_count[0] to lower_total[15]
capture                         clk_rx          +110.5      u_clkrst.rx_cycle[0] to u_capture.later_word[52]
ports (rx_sample)               clk_rx          +256.5      rx_sample[50] to u_align.sample_fall[50]
clk_rx to clk_div4              clk_rx>div4     +268.6      u_clkrst.rst_rx to u_gearbox.fr_data[10]
clk_div4 to clk_rx              clk_div4>rx     +323.8      u_burst.preset_th_lo[5] to u_slicer.shadow_lo[5]
clk_div2 to clk_rx              clk_div2>rx     +328.0      u_adapt.taps[3] to u_ffe.taps_received[3]
clk_rx to clk_div2              clk_rx>div2     +385.9      u_clkrst.rst_rx to u_clkrst.rst_div2
SRAM                            clk_div2        +1,030.8    bank 2 rd_out[8] to u_capture.read_data_div2[8]
==============================  ==============  ==========  ========================================================

The slicer loop lost 29 ps against run 10 (+40.3 ps) and is now the worst
path. Neither of its flops is a crossing flop, so the loss comes from the
clk_rx leaves that the split crossing flops left behind, which changed
their arrival. The filter path is the same as in run 10.

The own checks of the same ``make signoff`` are listed below.

===================  ======  ====================================================================
Check                Result  Figure
===================  ======  ====================================================================
scan-shift           PASS    32 chains, 6,427 scan flops, 1,160 cycles, longest chain 216
reset-fourstate      PASS    9 outputs known in 4 phases of 1,024 edges, RTL and final netlist
reset-phase          PASS    31 rst_n and 12 presetn pulses, RTL and final netlist, 4 random starts
crossing-race        PASS    31 crossings, 485 launch bits, no change at a capturing rise
clock-report         PASS    10 of 10 items at SS and at FF
crossing-report      PASS    26 of 26 items, no exception or clock group between the three clocks
crossing-doc         PASS    doc/crossing_report.rst written from run 11
floorplan-final      PASS    33 of 33, utilization 51.8%, SLVT 4.5% of 49,925 cells
liberty-ports        PASS    9 of 9 groups at SS and at FF
own-self-test        PASS    scan, four-state, reset-phase and race checks each fail on a bad copy
own-cases            PASS    4 of 4 bad inputs fail their checks
handoff-cases        PASS    4 of 4 bad inputs fail their checks
===================  ======  ====================================================================

4 Diagnosis
===========

The prediction put 575 pairs on target and the routed design has 481. The
offsets of run 11 differ from those of run 10 by a few picoseconds, and the
clk_rx skew came out 60.0 ps where the tree stage read 66.2, so the 14 ps
held in hand on clk_rx was more than needed this time. Of the 231 misses, 169 are clk_rx to clk_div4 pairs, and two sources make
up most of them. The core reset register u_clkrst.rst_rx, reached at 310 ps,
resets 96 clk_div4 flops (the ``fr_`` and ``fe_`` registers among them),
and 90 of those pairs lead it by less than 20 ps. One more buffer would
take it past the clk_rx limit. The gearbox words
(u_gearbox.group_data, 60 pairs) start at 273 ps on their leaves; their
``fr_`` capture flops sit at 293 to 296 ps, close to the floor that the
clk_div4 skew limit gives below the register file at 349 ps, so they would
need two buffers, which passes the clk_rx limit of 66 ps above the earliest
clk_rx sink, and one buffer leaves them short of the window. 56 misses are
clk_rx to clk_div2 pairs whose capture groups near the adaptation engine
sit at the end of the longest early branch.

The worst static drop moved to the clock root: 17.5 mV on VSS at
early_clk_div2_4_buffer and 16.4 mV on VDD at clkbuf_0_rx_clock, where the
trunk buffers of the three trees stand beside their muxes in two rows. This
is also where run 10's worst drop was.

5 Not checked
=============

The SRAM views are typical-only, so SRAM paths, power and drop are
estimates. DRC ran on the windows that the command chose. The 6 ps margin
by which the clk_rx skew could have been loosened, and spreading the trunk
buffers at the root, were not tried in a further run.
