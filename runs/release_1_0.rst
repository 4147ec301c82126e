===========================
Release 1.0 of Chaffinch-RXDSP
===========================

1 Release
=========

Release 1.0 is commit @HEAD@ of the repository. Its design and flow are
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

    @RELEASE@

3 Own checks
============

The own checks of the run 9 ``make signoff`` gave the results below.

@OWN@

4 Open items
============

The items below stay open in signoff/pending, each with its figure and
cause: the signed crossing latency targets, the clk_rx to divided-clock
race test, and the Liberty arcs of the ports on clk_div4. None of them is a
check of the sign-off command, which passes.
