=====================================================
Runs 13 and 14: Where Two Builds Part, and the Fix
=====================================================

1 Setup
=======

Run 13 built commit b0098d9 in two fresh clones at different paths
(/var/cache/rxdsp-probe1 and /var/cache/rxdsp-probe-second), each with an
empty build folder and the pinned thread counts (4 up to placement, 12
from the tree on), through the tree stage (``make cts``). Run 14 built the
fixed flow (commit c91c4c6) in two more fresh clones at different paths:
/var/cache/rxdsp-f1 with one ``make signoff``, whose views were then
committed, and /var/cache/rxdsp-f2-second-path through detailed routing.
Both clones of run 14 were made at commit 3a868b2 and moved to c91c4c6
during global placement, well before the ECO stage, which is the only
stage that c91c4c6 changes.

2 Stage digests
===============

The table below gives the first 20 hexadecimal digits of the SHA-1 of each
stage's database, as the flow log prints them. Runs 11 and 12 are the
builds of the same flow at /work/main and /var/cache/rxdsp-fresh12.

==================  ====================  ====================  ====================  ====================
Stage               Run 11                Run 12                Run 13, first clone   Run 13, second clone
==================  ====================  ====================  ====================  ====================
1_synth             5783ff733d466ce3aaad  5783ff733d466ce3aaad  5783ff733d466ce3aaad  5783ff733d466ce3aaad
2_floorplan         a63387c98d7471be6e7f  a63387c98d7471be6e7f  a63387c98d7471be6e7f  a63387c98d7471be6e7f
3_3_place_gp        4316526738798172f07e  c0aac179ffef5f42aacd  e9fee527b4343c691993  6de3360c4fcb5df271b7
3_5_place_dp        e387f0b1e132b5927312  f15075f13d15a0ea3861  c9e6c640d2b0b12990d8  3d11ee38e3b9af692a79
4_1_cts             95359331ca12e6f13e7c  7c666fbcc1b70c635f6d  b6ea00918dc35fa62ed4  1ff7cf8574c22f056da0
==================  ====================  ====================  ====================  ====================

Synthesis and the floorplan repeat, and every build parts in global
placement (3_3_place_gp). The logs of the two clones of run 13 agree line
for line in that stage, overflow figures included, except for the
checkout path. Written as DEF, the two databases differ in 18 lines: the
12 clock-root cells that place.tcl moves beside the clock pins stand in
other slots, and the scan chains, stitched by location right after,
differ in the 6 nets (_01164_, _05704_, _05919_, _06342_, _06424_ and
_06430_) that join the moved flops. The first differing step is therefore the clock-root
placement in flow/place.tcl, the first own step after the placer.

::

    < - u_clkrst.u_div2_mux.u_out AO22x2_ASAP7_75t_L + PLACED ( 28000 141750 ) N ;
    > - u_clkrst.u_div2_mux.u_out AO22x2_ASAP7_75t_L + PLACED ( 26000 142830 ) N ;

3 Repeats of the step
=====================

Global placement with place.tcl was repeated from run 11's floorplan
database (a63387c98d7471be6e7f) in clones of b0098d9. The table below
gives the digests.

========================================================  ====================
Repeat                                                    3_3_place_gp
========================================================  ====================
first folder, first run                                   a8022f4d2f28c45c8cbd
first folder, second run                                  1cee97cbdec857c82bd4
second folder, another path length                        4d75d0b8a43cdecb48c2
first folder, address-space randomization off             61eb6572c1ab07d8f55f
second folder, address-space randomization off            61eb6572c1ab07d8f55f
one thread                                                a8022f4d2f28c45c8cbd
========================================================  ====================

Two runs in one folder differ, and with randomization off (``setarch -R``)
two folders repeat each other. The one-thread run equals a four-thread
one, so global placement itself does not depend on the thread count. The
cause is the order of the objects' addresses, which changes with each
process: place.tcl sorted the root cells with ``lsort -unique`` on their
handles, and a handle names its address (``_18fe81c7a7550000_p_odb__dbInst``),
so the cells took their slots in a new order in each session. Neither the
checkout path nor a date enters the database; thread scheduling plays no
part here.

4 Fix
=====

The own scripts now sort by name every list whose order can change the
result:

- place.tcl sorts the root cells by name.
- cts_balance.tcl takes the names of its arrays sorted before it builds
  early branches (the array order followed the order in which the timer
  returned the registers), and sorts the pins of every leaf delay.
- scan_stitch.tcl breaks ties of location by name.

The constraints set the SRAM derates from a fixed list of masters. The
order in which the tool writes them into a stage's SDC followed addresses
in runs 11 and 12. No stage reads that order, and in run 14 the written
SDC files of both clones were equal. The views no longer name a run or a
commit in their title line (``Generated by make views from the routed
database build/flow/results/asap7/rxdsp/base/6_final.odb``), so a build at
another run writes the same files.

The two clones of run 14 give the same database at every stage that both
reached, as the table below shows.

==================  ====================  ====================
Stage               Run 14, first clone   Run 14, second clone
==================  ====================  ====================
2_floorplan         88a013521a120a108972  88a013521a120a108972
3_3_place_gp        ff3774c6ac5c1fc1be53  ff3774c6ac5c1fc1be53
3_4_place_resized   80674c0fcd5ac425e2d2  80674c0fcd5ac425e2d2
3_5_place_dp        1fe271e6923fc3c2ed26  1fe271e6923fc3c2ed26
4_1_cts             f642a65ce74e5b286411  f642a65ce74e5b286411
4_cts               163fd5620a2f12d2de9e  163fd5620a2f12d2de9e
5_1_grt             7df9a907c5f2f82450c2  7df9a907c5f2f82450c2
5_2_route           02f5e559421136a8dacb  02f5e559421136a8dacb
5_3_fillcell        5d833eae14c3f92ce3e7  5d833eae14c3f92ce3e7
==================  ====================  ====================

The first clone's ``make signoff`` failed only on the comparison with run
11's views, as a changed flow must, and every own check passed. Its views
were committed (21df5ca), and the release builds were made from that
commit. The figures of run 14 against run 11 are below.

===========================================  ==============  ==============
Figure                                       Run 11          Run 14
===========================================  ==============  ==============
sign-off command, other than rebuilt         PASS            PASS
worst setup, both modes (ps)                 +11.1           +18.0
worst hold, both modes (ps)                  +0.36           +2.46
placed cells                                 49,925          49,870
static drop, worst rail                      2.50%           1.58%
power at the workload (mW)                   61.1            61.0
hold buffers, total                          2,242           2,175
hold buffers, clk_rx to divided clock        313             300
pairs on target at SS                        481 of 712      299 of 712
===========================================  ==============  ==============

The crossing pairs on target fell from 481 to 299. The root cells now
stand in the order of their names, which is not run 11's order. The tree
stage predicted 495 pairs for the routed design (run 11: 575, of which
481 held after routing), so the prediction lost 196 pairs on the way to
the routed design against 94 in run 11. The cause was not traced.

5 One pass and the flow's own parasitics
========================================

The swap stage (eco_vt.tcl) read the fast-corner SPEF of an earlier
sign-off run from build/signoff/full, so a clean checkout with a hold miss
needed a second make signoff. A new stage (flow/extract.tcl) now extracts
the routed wires itself with the kit's rules and the platform's via
resistances, as the sign-off extraction does, and the swap sessions read
that SPEF with the fast corner alone, one mode a session. On run 11's
routed database its SPEF equals the sign-off run's SPEF byte for byte below
the date line.

The same work showed that the ECO stage's own extraction never reached the
timer: ``extract_parasitics`` fills the extraction's own tables, and the
hold repair of eco.tcl then timed the routed design without wire
parasitics. eco.tcl now writes the SPEF and reads it back. The table below
gives the worst slack on run 11's routed database, read by a flow session
as eco.tcl read it before, as the flow reads it now, and by sign-off.

=============================  ==================  ==================  ==========
Mode, corner, check            Flow before (ps)    Flow now (ps)       Sign-off
=============================  ==================  ==================  ==========
func, SS, setup                +107.90             +11.14              +11.145
func, SS, hold                 +1.18               +25.68              +25.685
func, FF, setup                +125.72             +172.92             +172.915
func, FF, hold                 -26.04              +0.36               +0.358
shift, SS, setup               +760.50             +748.71             +748.712
shift, SS, hold                +1.18               +20.23              +20.231
shift, FF, setup               +779.96             +774.76             +774.758
shift, FF, hold                -7.31               -0.80               +0.358
=============================  ==================  ==================  ==========

Every figure now agrees with sign-off except shift hold at FF, where the
flow holds the clock gates' scan enables at 0 so that OpenSTA passes the
clock through them, and reads 1.2 ps worse than sign-off. The swap stage
therefore mends slightly more in shift than sign-off needs.

6 Static drop at the clock root
===============================

The clock root stands in the pocket between the PLL keep-out (x below
25 um above y = 145.9 um) and capture bank 0 (x from 35.96 um, y from
128.35 um). The rails of those rows end at the bank's halo, at x =
33.86 um, and the nearest M5 strap was at x = 24.84 um, the keep-out's
edge. The root cells drew their current along up to 9 um of M1 and M2
rails. The table below gives the current of the largest cells around
the root in run 11 at the workload, and their drop.

==========================  ======  =======  ============  ==============  ==============
Cell                        x (um)  y (um)   Current (uA)  VDD drop (mV)   VSS rise (mV)
==========================  ======  =======  ============  ==============  ==============
clkbuf_leaf_52_rx_clock     29.32   139.05   27.6          9.4             9.8
place6726                   32.83   143.37   23.4          16.3            9.8
clkbuf_0_rx_clock           33.16   143.37   22.1          16.4            15.0
clkbuf_regs_0_clk_rx        32.18   143.37   20.2          15.7            14.6
early_clk_div2_2_buffer     32.51   142.83   16.9          14.8            16.9
early_clk_div2_4_buffer     33.37   142.83   16.3          15.1            17.5
early_clk_div2_0_buffer     30.02   142.29   14.6          12.3            14.1
clkbuf_0_div2_clock         29.32   141.75   13.8          10.6            9.8
early_clk_div2_3_buffer     33.37   142.29   13.4          13.6            17.5
divider_phase_buffer_07211  30.91   141.75   11.4          11.4            7.8
==========================  ======  =======  ============  ==============  ==============

The cells in x = 24 to 36 um, y = 136 to 147 um draw 379 uA together.
The drop rises from 7 mV at the strap to 16 mV at the east end of the
rails, so most of it is in the rails. pdn.tcl now adds three M5 straps at
half pitch over the west columns (x = 8.64, 19.44 and 30.24 um), which puts
one through the middle of the pocket, over its full height and beside the
M7 strap at x = 27.54 um. The longest rail run at the root falls from 9 um
to 3.6 um. In run 14 the worst drop fell from 2.50% (17.5 mV, VSS) to
1.58% (11.0 mV, VDD), and it moved away from the root to a clk_rx leaf
buffer beside the south SRAMs (clkbuf_leaf_129_rx_clock_regs, at 49.8 um,
36.5 um). The root cells kept their currents (clkbuf_0_rx_clock 22.0 uA,
early_clk_div2_4_buffer 16.5 uA) and now drop 4 to 6 mV. The release
record gives the drop of both release builds.

7 Not checked
=============

The unfixed flow was not repeated past the tree stage. The repeats of
section 3 were run once each. The second clone of run 14 stopped after
detailed routing, so the ECO and later stages were compared between run
14 and the two release builds (release record), where they are equal.
