========================================
Run 7: Divided Crossing Flops Hung Early
========================================

1 Setup
=======

The architecture asks for a signed latency target at every crossing group,
with the capturing clock 20 to 60 ps ahead of the launching one. Run 6 met it
on 46 of 46 clk_div2 to clk_rx pairs and 29 of 70 clk_div4 to clk_rx pairs at
SS, and on none of the 596 pairs where a divided clock captures from clk_rx.
Those pairs held by hold buffers: 713 of the 2,771 hold buffers of run 6 lie
on clk_rx to divided-clock paths (``make hold-buffers``, section 3).

Run 7 tried to build the tree to the target. A hook after the tree took the
divided flops that cross to or from clk_rx off their leaf nets and hung each
leaf's group from a new BUFx12 beside it, fed from the nearest first-level
net of its tree, one level below the root buffer. Port registers stayed on
their leaves, and each SRAM whose write registers moved was fed from the same
first-level net. The script would then have added delay buffers to bring each
group into its window. It ran only as a clock-tree stage on the placed
database of run 6, with the RTL of commit 8666d53, and was not committed.

2 Results
=========

The tool's lines were:

::

    cts_balance: 41 delay buffers, 599 crossing flops moved, crossing flops now 324.1 to 349.3 ps, target 345 ps
    cts_targets: 534 divided crossing flops, 95 port registers kept on their leaves
    cts_targets: 44 early branches, 1 leaf buffers left without a load
    cts_targets: 0 delay buffers, 0 of 534 divided crossing flops inside their target window, 534 late on their early branch

Every one of the 534 flops still arrived after the latest edge its clk_rx
partners allow (launch minus 20 ps), so no delay was added. The stage then
stopped in repair with EST-0104 (inconsistent parasitics state) after the
empty leaf buffer was removed, and no routed result exists.

===============================================  ==========  =========
Figure (SS, placement parasitics)                Run 6       Run 7
===============================================  ==========  =========
clk_rx crossing flops, clock arrival             324 to 349  324 to 349
divided crossing flops inside their window       0 of 596    0 of 534
divided crossing flops hung early                0           534
===============================================  ==========  =========

3 Diagnosis
===========

The divided clocks reach their trees through the divider flop, its root
buffer and the clock mux, about 140 ps after the clk_rx root at SS. In run 6
the earliest clk_div2 sink was reached at 324.8 ps and the earliest clk_div4
sink at 339.2 ps, while the latest clk_rx sink was at 318.8 ps (clock report,
SS). For a divided clock to capture 20 ps ahead, the clk_rx launch flop must
be reached at least 20 ps after its capture flop, and the clk_rx insertion
limit is 350 ps. The divided capture flops would therefore have to be
reached by 330 ps, which no divided sink is, even one buffer below the first
level of its tree, since the first-level nets start at the root and the
flops lie up to 150 um away.

The targets where a divided clock captures are therefore not reachable
within the insertion limits with this divider and clock-mux path. The
remaining levers are outside the tree: a shorter divider path (the divider
flops clocked ahead of the clk_rx mux, which scan shift bypasses anyway), or
a change of the targets. Neither was made in this release.

4 Fix
=====

None was kept. crossing_targets stays in signoff/pending with the figures of
the closing run, and hold on these pairs is met by hold buffers.
