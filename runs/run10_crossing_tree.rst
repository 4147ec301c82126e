==========================================
Run 10: Crossing Tree and Race-Free Resets
==========================================

1 Setup
=======

Run 10 was built in a clean clone from commit 8c0ed26 (RTL 64ed9c1), with
the build folder of the tree trials copied in up to global routing, whose
stage digests matched. It changes three things against run 9.

- RTL: the clk_rx registers that a divided clock reads take their reset and
  the frozen end-threshold copy only at odd edges, because crossing-race
  failed on 7 of 31 crossings (commit 64ed9c1).
- Clock tree: the divider path (flop, inverter, root buffer, clock mux) of
  both divided clocks is SLVT. The divided flops that capture from clk_rx
  hang from early branches driven beside the clock mux, bounded by each
  domain's skew limit, and their SRAMs follow their write registers. Leaf
  delays are chosen per pair: crossing skew within 70 ps first, then the
  20 to 60 ps window (flow/cts_balance.tcl).
- ECO: eco.tcl and eco_vt.tcl read the parasitics before the SDC, and
  eco-vt mends hold misses from ports and times the flops behind clock
  gates in shift (commits 46abf97 and d03470b).

The first ``make signoff`` (pass 1) ran the flow of commit 8c0ed26. Its
sign-off run failed on five hold misses in shift at FF, and was stopped
during the own checks. The second (pass 2) ran the ECO stages of commit
d03470b with the fast-corner parasitics of pass 1.

2 Tree trials
=============

The tree was judged on the placed database of the new RTL, at the clock
tree stage (placement estimate) and on global routes (own clock report
with REPORT_EARLY=1), at SS. Each row is one version of flow/cts_balance.tcl,
and the last is the committed one.

==============================================  =========  =========  ============  ===============  ========
Trial                                           On target  On target  Crossing      Domain skew      Hold
                                                (CTS)      (routes)   skew (ps)     div2, div4 (ps)  buffers
==============================================  =========  =========  ============  ===============  ========
run 9 tree on the new RTL                       27         not run    not run       not run          2,586
early branches, LVT divider path                54         not run    not run       not run          not run
SLVT divider path                               307        not run    not run       not run          2,288
delays chosen per pair                          336        268        -72 to 101    95.1, 99.0       2,260
crossing skew first, domain bound 70 ps         212        236        -72 to 74     87.7, 88.3       2,250
domain bound 55 ps                              116        114        -66 to 74     87.0, 75.1       2,309
SRAMs follow their write registers              116        113        -65 to 74     46.5, 73.3       2,481
domain bound 70 ps on clk_div2, 53 on clk_div4  158        156        -65 to 74     57.5, 68.0       2,384
==============================================  =========  =========  ============  ===============  ========

The last row was kept. In the rows before the SRAMs followed their write
registers, the early SRAM clock pins set the domain skew.

The estimate on global routes reads the crossing flops 30 to 55 ps later
than the routed extraction, and the divided trees more so than clk_rx (run
9 on global routes: clk_rx 355.2 ps, clk_div4 441.9 ps; routed 317.7 and
386.3 ps).

3 Results
=========

Pass 1 ended in sign-off with five hold misses in shift at FF, all from
ports. The tool's lines were:

::

    fail hold/shift/FF: -0.002211 ns (at least 0), scan_in[14] to u_eyemon.lower_total[9]$_SDFFE_PP0P_/SI; 5 of 13414 endpoints miss, by 0.009387 ns in all
    SIGNOFF FAIL rxdsp (not signed off): 28 passed; failed: slack, rebuilt

Three of the misses end on eye-monitor flops behind their clock gate, which
the flow's sessions left untimed in shift, because OpenSTA passes no edge
through a gate whose SE is held at 1. The other two start at scan_in[2] and
mac_ann_valid. In both ECO sessions the SDC was also read before the
parasitics, so the port budgets' reference arrival was taken without them.
Pass 2 mended the five paths by eco-vt on the routed database:

::

    eco_vt: port_buffer_scan_in_14 BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R, hold -2.9 ps from port scan_in[14] at u_eyemon.lower_total[9]$_SDFFE_PP0P_/SI
    eco_vt: _55840_ OR5x1_ASAP7_75t_SL to OR5x1_ASAP7_75t_R, hold -1.8 ps from port mac_ann_valid at u_burst.wait_q[15]$_SDFFE_PP0P_/D
    eco_vt: 7 cells swapped to RVT
    PASS  slack        36 of 36 items passed, 362 s

The ECO's own hold repair gave the same 45 and 147 hold buffers in both
passes, so the reordered parasitics changed no repair there. The worst
paths of each mode in pass 2 are listed below.

=====  =====  ==============================================================  ==========
Mode   Check  Startpoint to endpoint                                          Slack (ps)
=====  =====  ==============================================================  ==========
func   setup  u_align.word[103] to u_ffe lane 17 rows[6] (SS)                 +15.9
func   hold   u_adapt.stage_sign[20] to u_eyemon.above[17] (FF)               +3.2
shift  setup  rst_n to u_clkrst.u_rst_sync.stage1_q (SS)                      +748.2
shift  hold   scan_in[15] to u_eyemon.lower_total[17]/SI (FF)                 +0.35
=====  =====  ==============================================================  ==========

The table below compares run 10 with run 9.

===========================================  ==============  ==============
Figure                                       Run 9           Run 10
===========================================  ==============  ==============
sign-off command                             PASS            PASS
worst setup, both modes (ps)                 +4.2            +15.9
worst hold, both modes (ps)                  +2.3            +0.35
placed cells                                 50,286          50,450
cell area (um2)                              7,106.3         7,136.7
static drop, worst rail                      1.78%           2.33%
power at the workload (mW)                   60.7            60.9
hold buffers, total                          2,728           2,781
hold buffers, clk_rx to divided clock        641             654
crossing skew clk_rx, clk_div4, SS (ps)      -77.1 to 84.6   -49.2 to 51.9
crossing skew clk_rx, clk_div2, SS (ps)      -29.2 to 55.2   -40.8 to 45.0
pairs on target at SS                        91 of 712       113 of 712
crossing-race                                FAIL (7)        PASS
clock-report                                 FAIL            PASS
liberty-ports                                FAIL            PASS
===========================================  ==============  ==============

The sign-off verdict of run 10 is that of ``signoff run --record`` on the
pass 2 build after its views were committed (29 passed). In pass 2 itself
the command failed only on the comparison with the run 9 views. The static
drop rose from 1.78% to 2.33% on VDD, still under the 3% limit; its cause
was not looked into.

The hold buffers by class, from ``make hold-buffers``, are listed below.

===============================  ======  ======
Class                            Run 9   Run 10
===============================  ======  ======
SRAM inputs                      591     685
shift paths (scan data in)       830     792
clk_rx to a divided clock        641     654
a divided clock to clk_rx        192     190
ports                            266     235
within one clock                 170     193
other paths                      38      32
total                            2,728   2,781
===============================  ======  ======

The tree stage's hold repair read 2,384 buffers against 2,586 for the run 9
tree on the same placement, but the ECO then added 192 on the extracted
wires, mostly where the early branches' long wires are timed later by the
placement estimate than by extraction. The SRAM input class grew with the
capture banks' clocks moved early.

The worst setup path of each class at SS, from ``make setup-classes`` on
the sign-off parasitics, is listed below for the main classes.

==============================  ==============  ==========  ========================================================
Class                           Clocks          Slack (ps)  Startpoint to endpoint
==============================  ==============  ==========  ========================================================
filter                          clk_rx          +15.9       u_align.word[103] to u_ffe lane 17 rows[6]
slicer and threshold loop       clk_rx          +40.3       u_slicer.z[56] to u_slicer.error_sign[7]
eye monitor                     clk_rx          +64.4       u_eyemon.lower_count[0] to lower_total[15]
capture                         clk_rx          +71.3       u_clkrst.rx_cycle[0] to u_capture.later_word[58]
clk_rx to clk_div4              clk_rx>div4     +185.2      u_clkrst.rst_rx to u_gearbox.fr_data[10]
clk_div4 to clk_rx              clk_div4>rx     +244.2      u_regs.apb_ack to u_clkrst.ack_seen_q
ports (rx_sample)               clk_rx          +255.8      rx_sample[50] to u_align.sample_fall[50]
clk_div2 to clk_rx              clk_div2>rx     +287.8      u_adapt.taps[43] to u_ffe.taps_received[43]
clk_rx to clk_div2              clk_rx>div2     +396.1      u_clkrst.rst_rx to u_clkrst.rst_div2
SRAM                            clk_div2        +994.9      bank 2 wdata_q[5] to bank 2 wd_in[5]
==============================  ==============  ==========  ========================================================

The own checks of pass 2 are listed below.

===================  ======  ====================================================================
Check                Result  Figure
===================  ======  ====================================================================
scan-shift           PASS    32 chains, 6,427 scan flops, 1,160 cycles, longest chain 216
reset-fourstate      PASS    9 outputs known in 4 phases of 1,024 edges, RTL and final netlist
reset-phase          PASS    31 rst_n and 12 presetn pulses, RTL and final netlist, 4 random starts
crossing-race        PASS    31 crossings, 485 launch bits, no change at a capturing rise
clock-report         PASS    10 of 10 items at SS and at FF
crossing-report      PASS    no exception or clock group between the three clocks
crossing-doc         PASS    doc/crossing_report.rst written from run 10
floorplan-final      PASS    33 of 33, utilization 51.8%, SLVT 4.2% of 50,450 cells
liberty-ports        PASS    9 of 9 groups at SS and at FF
own-self-test        PASS    scan, four-state, reset-phase and race checks each fail on a bad copy
own-cases            PASS    4 of 4 bad inputs fail their checks
handoff-cases        PASS    4 of 4 bad inputs fail (crossing document, Liberty corner, Liberty
                             with a lost and a shifted ``fr_`` arc, Liberty cut short)
===================  ======  ====================================================================

4 Diagnosis
===========

The divided clocks start about 100 ps after the clk_rx mux even with the
SLVT divider path, and the early branches must cross up to 150 um from the
root to the capture row and the east column. A divided capture flop can
lead its clk_rx launch flop only if that launch flop is late, but the
clk_rx crossing flops are bounded by the clk_rx skew limit (80 ps above the
earliest clk_rx sink at about 265 ps) before the 350 ps insertion limit.
The early groups in turn are bounded by their own domain's skew limit,
since the regular divided trees end at about 330 ps (clk_div2) and 365 ps
(clk_div4). Within those three limits the windows where a divided clock
captures can be met only for the groups nearest the root.

5 Not checked
=============

The SRAM views are typical-only, so SRAM paths, power and drop are
estimates. DRC ran on the windows that the command chose. Pass 1's own
checks were stopped after scan-shift and reset-fourstate passed.
