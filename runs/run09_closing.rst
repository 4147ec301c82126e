=================================
Run 9: Closing Run, Sign-off Pass
=================================

1 Setup
=======

Run 9 is run 8 with the last ECO stage (commit a5e38f4): in the same clean
clone, ``make final`` ran the two eco-vt sessions on the routed database of
run 8, with the fast-corner sign-off parasitics of run 8, and the final
stage again. The RTL is that of commit 51ab13b. The views were written with
RUN_NUMBER=9 and committed, and ``make signoff`` with
SIGNOFF_ARGS=--record then ran the sign-off command and every own check.

2 Results
=========

The tool's lines were:

::

    eco_vt: u_adapt.shadow_taps\[27\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -0.4 ps at u_adapt.shadow_taps[31]$_DFF_P_/SI
    eco_vt: 1 launch cells swapped to RVT
    eco_vt: rxdsp_shift.sdc
    eco_vt: 0 launch cells swapped to RVT
    SIGNOFF PASS rxdsp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst paths of each mode are listed below.

=====  =====  ==========================================================  ==========
Mode   Check  Startpoint to endpoint                                      Slack (ps)
=====  =====  ==========================================================  ==========
func   setup  u_align.word[63] to u_ffe lane 14 rows[61] (SS)             +4.2
func   hold   u_adapt.word_error[0] to u_adapt.tap_sum_q[17]/SI (FF)      +2.3
shift  setup  rst_n to u_clkrst.u_rst_sync.stage1_q (SS)                  +747.1
shift  hold   u_adapt.word_error[0] to u_adapt.tap_sum_q[17]/SI (FF)      +2.3
=====  =====  ==========================================================  ==========

The table below compares the routed runs before and after the RTL freeze.

=======================================  ===========  ===========  ===========
Figure                                   Run 6        Run 8        Run 9
=======================================  ===========  ===========  ===========
verdict                                  OPEN (sdc)   FAIL         PASS
worst setup, both modes (ps)             +13.1        +4.2         +4.2
worst hold, both modes (ps)              +3.7         -0.4         +2.3
placed cells                             50,425       50,286       50,286
cell area (um2)                          7,125.7      7,106.3      7,106.3
static drop, worst rail                  1.91%        1.78%        1.78%
power at the workload (mW)               60.1         60.7         60.7
lines and branches covered               97.2, 94.5   98.0, 95.5   98.0, 95.5
hold buffers, total                      2,771        2,728        2,728
hold buffers, clk_rx to divided clock    713          641          641
=======================================  ===========  ===========  ===========

3 Setup paths by class
======================

The worst setup path of each class at SS, from ``make setup-classes`` on
the sign-off parasitics, is listed below. The filter's first compression
stage binds, and its margin fell from +13.1 ps in run 6 to +4.2 ps. The
new threshold-loop logic is not on the worst path.

==============================  ==============  ==========  ========================================================
Class                           Clocks          Slack (ps)  Startpoint to endpoint
==============================  ==============  ==========  ========================================================
filter                          clk_rx          +4.2        u_align.word[63] to u_ffe lane 14 rows[61]
slicer and threshold loop       clk_rx          +23.6       u_slicer.z[80] to u_slicer.error_sign[10]
clocks and reset                clk_rx          +43.3       u_clkrst.div2_q to u_clkrst.div4_q
ports (rx_sample)               clk_rx          +258.6      rx_sample[111] to u_align.sample_fall[111]
clk_div4 to clk_rx              clk_div4>rx     +225.2      u_eyemon.sweep_toggle to sweep_toggle_rx
clk_rx to clk_div4              clk_rx>div4     +274.7      u_clkrst.rst_rx to u_gearbox.fr_data[67]
clk_div2 to clk_rx              clk_div2>rx     +282.0      u_adapt.taps[41] to u_ffe.taps_received[41]
clk_rx to clk_div2              clk_rx>div2     +435.3      u_capture.earlier_word[113] to bank 1 wdata_q[53]
SRAM                            clk_div2        +987.3      bank 2 rd_out[11] to u_capture.read_data_div2[11]
==============================  ==============  ==========  ========================================================

4 Hold buffers by class
=======================

The hold buffers of run 9 by class, from ``make hold-buffers``, are listed
below against run 6. The tree was not changed for the crossing targets
(run 7 gives the reason), so most of the clk_rx to divided-clock buffers
remain.

===============================  ======  ======
Class                            Run 6   Run 9
===============================  ======  ======
SRAM inputs                      667     591
shift paths (scan data in)       778     830
clk_rx to a divided clock        713     641
a divided clock to clk_rx        183     192
ports                            252     266
within one clock                 141     170
other paths                      37      38
total                            2,771   2,728
===============================  ======  ======

5 Own checks
============

The table below gives each own check of the run 9 ``make signoff``.

===================  ======  ====================================================================
Check                Result  Figure
===================  ======  ====================================================================
scan-shift           PASS    32 chains, 6,427 scan flops, 1,160 cycles, longest chain 216
reset-fourstate      PASS    9 outputs known in 4 phases of 1,024 edges, RTL and final netlist
reset-phase          PASS    31 rst_n and 12 presetn pulses, RTL and final netlist, 4 random starts
crossing-race        FAIL    7 of 31 crossings change at a capturing rise (signoff/pending)
clock-report         FAIL    clk_rx to clk_div4 crossing skew 84.6 ps at SS against 80; 9 of 10
                             items pass at SS, 10 of 10 at FF (signoff/pending)
crossing-report      PASS    26 of 26 at SS and at FF, no exception between the three clocks
crossing-doc         PASS    doc/crossing_report.rst written from run 9
floorplan-final      PASS    33 of 33, utilization 51.8%, SLVT 4.1% of 50,286 cells
liberty-ports        FAIL    3 of 7 groups pass; no arcs on the clk_div4 ports (signoff/pending)
own-self-test        PASS    scan, four-state, reset-phase and race checks each fail on a bad copy
own-cases            PASS    4 of 4 bad inputs fail their checks
handoff-cases        PASS    2 of 2 bad inputs fail (crossing document, Liberty corner)
===================  ======  ====================================================================

``make signoff`` therefore ends with status 1: the sign-off command passes,
and three own checks fail, each listed in signoff/pending.

6 Not checked
=============

The SRAM views are typical-only, so SRAM paths, power and drop are
estimates. DRC ran on the windows that the command chose. The lock
comparison of run 8 had nothing to read and ran in run 9.
