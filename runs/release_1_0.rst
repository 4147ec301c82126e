==============================
Release 1.0 of Chaffinch-RXDSP
==============================

1 Release
=========

Release 1.0 is the commit of the repository that adds this record. Its design and flow are
those of commit a5e38f4 (RTL frozen at 51ab13b), and its figures come from
run 9 (runs/run09_closing.rst).

2 Clean-checkout make signoff
=============================

Run 9 was built in a fresh clone of the repository with an empty build
folder, at the flow's pinned thread counts. The first ``make signoff`` of
that clone (run 8) gave SIGNOFF FAIL on one hold path of -0.4 ps and a stale
pending row; the eco-vt stages then read its sign-off parasitics, and the
second ``make signoff`` (run 9) gave:

::

    SIGNOFF PASS rxdsp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The sign-off command was run again on the same build with ``--release``:

::

    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, levels, faults

3 Own checks
============

The own checks of the run 9 ``make signoff`` gave the results below.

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

4 Open items
============

The items below stay open in signoff/pending, each with its figure and
cause: the signed crossing latency targets, the clk_rx to divided-clock
race test, and the Liberty arcs of the ports on clk_div4. None of them is a
check of the sign-off command, which passes.
