======================================
Run 12: Rebuild From an Empty Checkout
======================================

1 Setup
=======

Run 12 is ``make signoff`` in a fresh clone of commit 923e643 (the flow of
run 11 and the views of run 11) with an empty build folder, built from
synthesis on. Nothing was copied in. The thread counts are those pinned in
the makefiles (4 for synthesis and placement, 12 for the back end).

2 Results
=========

Synthesis gave the same netlist as run 11 (1_2_yosys.v identical). The
placement logs agree with run 11 up to detailed placement, where the total
displacement reads 10,397.0 um against 10,396.0 um, and the databases
differ from there on. The written SDC lists the SRAM derates in another
order, so the two sessions did not see their objects in the same order.
The cause of the difference in placement was not isolated (path of the
checkout or the order of the repair's work).

The small difference grew in the tree stage. The earliest clk_rx sink was
read at 264.2 ps against 268.4 ps, so the clk_rx crossing flops were held
4 ps earlier, and the gearbox words and the core reset register then
missed the window of their ``fr_`` capture flops by one buffer:

::

    cts_balance: earliest clk_rx sink 264.2 ps, crossing flops up to 330.2 ps
    cts_balance: 408 of 712 pairs on target, as predicted for the routed design

The sign-off command failed only on the comparison with the committed views
of run 11, since the Liberty timing differs. The LEF differs only in its
title line.

::

    FAIL  rebuilt      0 of 3 items passed, 0 s
    SIGNOFF FAIL rxdsp (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The table below compares run 12 with run 11.

===========================================  ==============  ==============
Figure                                       Run 11          Run 12
===========================================  ==============  ==============
sign-off command, other than rebuilt         PASS            PASS
worst setup, both modes (ps)                 +11.1           +15.6
worst hold, both modes (ps)                  +0.36           +0.16
placed cells                                 49,925          49,932
cell area (um2)                              7,084.9         7,082.3
static drop, worst rail                      2.50%           2.65%
power at the workload (mW)                   61.1            60.9
hold buffers, total                          2,242           2,275
hold buffers, clk_rx to divided clock        313             402
clk_rx, clk_div2, clk_div4 skew, SS (ps)     60.0/50.0/65.9  65.7/47.7/60.1
pairs on target at SS                        481 of 712      354 of 712
pairs on target, clk_rx to clk_div4          100 of 269      0 of 269
===========================================  ==============  ==============

The worst hold path of run 12 is in shift at FF, from scan_in[12] to
u_eyemon.upper_total[18]/SI (+0.16 ps), and the worst setup path is the
slicer loop of run 11 (+15.6 ps). The worst drop is again at the clock
root, on early_clk_div2_4_buffer.

Every own check of run 12's ``make signoff`` passed: scan-shift (32 chains,
1,160 cycles), reset-fourstate, reset-phase (RTL and final netlist),
crossing-race, clock-report (10 of 10 at SS and at FF), crossing-report,
crossing-doc, floorplan-final (SLVT 4.5% of 49,932 cells), liberty-ports
(against run 12's own views), own-self-test, own-cases and handoff-cases.
Its ``make signoff`` ended with status 1 on the view comparison alone.

3 Diagnosis
===========

The flow does not repeat its database exactly from a fresh checkout, and
the crossing targets depend on the earliest clk_rx sink to within a few
picoseconds, because the clk_rx crossing flops may lie at most 66 ps above
it and the clk_rx to clk_div4 pairs need nearly all of that room. Every
other figure of run 12 is within a few picoseconds or percent of run 11.
Run 11 stays the hand-off database, since it meets the most targets, and
its views stay committed. A rebuild from a clean checkout therefore fails
the sign-off command's view comparison until its own views are committed,
as every run after a change of the design does.

4 Not checked
=============

A second fresh clone was not built, so it is not known whether two fresh
checkouts repeat each other.
