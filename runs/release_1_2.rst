==============================================
Release 1.2 of Chaffinch-RXDSP: Write-Back ECO
==============================================

1 Change
========

In release 1.1 an APB write to an ONU's taps or thresholds entry that
landed before that ONU's write-back was queued was overwritten by the
write-back, so firmware that re-preset an ONU while its bursts kept arriving
lost the new presets at the end of the burst in flight. In release 1.2 such
a write, taken after the preset read that the burst's values came from,
cancels the burst's write-back to that memory, and the next announcement of
the ONU reads presets even when the ONU owns the active values (section 5.7
of the Chaffinch-RXDSP Specification, section 3.1 of the Chaffinch-RXDSP
Interface). The statistics write-back is unchanged.

The change is an ECO on the routed release 1.1 database. The release 1.1
RTL, flow and views stay as they are, and rxdsp still builds and signs off
from them. The specification, RTL, bench and model changes are the patches
in eco/, which ``make eco-src`` applies to a copy in build/eco1/src, and the
ECO is the script eco/eco1.tcl with its timing and fill stages, run by
``make eco-final``. Its sign-off configuration is signoff/rxdsp_eco1.toml.

Two runs made the release. They are listed below.

=====  ======================================  ==================================
Run    Build                                   What it did
=====  ======================================  ==================================
17     the working checkout, on a copy of run  the ECO, its views, its sign-off
       15's build folder                       run and own checks
18     fresh clone /var/cache/rxdsp-release12  ``make final`` at fef05a2, then
       with an empty build folder              one ``make signoff`` from f537bb3
=====  ======================================  ==================================

Run 18's clone was brought to commit 39bcbf2 while its sign-off of rxdsp
ran, before the ECO part began. That commit adds only this record, the
README, the integration notes, the ECO picture and the rxdsp_eco1 rows of
runs/signoff.csv, which the ECO's record check reads.

2 Patch
=======

A synthesis of the burst controller alone with the kit's LVT cells gives
the size of the change, 75 cells (2,373 before, 2,448 after), of which 6
are the new flops. The full synthesis of the patched copy has 48,576 cells
against release 1.1's 48,536, a difference that mostly comes from ABC
restructuring the whole design. The ECO's targets follow from the 75
cells: at most 150 cells added, no cell moved and at most 300 nets
rerouted.

The layout patch is eco/eco1_cancel.v, the cancel logic written over nets
of the release 1.1 layout. Registers are read at their QN pins, and the APB
write strobes and entries are taken from the taps and thresholds wrappers'
inputs, since a queued write-back holds APB off. ABC maps it for area to 83
LVT cells (it gave 109 with its delay script, and the paths have most of a
clk_div4 cycle to spare). The script then

- adds the six flags as SDFHx1 flops with the names that the synthesis of
  the patched RTL gives them, on the clk_div4 leaf net clknet_leaf_15_net342
  of u_burst.end_onu[0], and ahead of that register in its scan chain
  (chain 29, 186 flops before, 192 after),
- moves the one load of u_burst.active_valid's QN net that lies outside
  the cone of its own D pin (the skip compare) to the patch's output, after
  checking that no gate lies in both cones,
- gives the two write-back pending registers the patch's next state,
- places each new cell at the mean place of the cells it connects to and
  legalizes with every start cell locked.

The log of the patch stage reads as below.

::

    eco1: 1 skip compare loads of active_valid move to the patch
    eco1: 83 gates and 6 registers added
    eco1: new cells placed, none of the start cells moved, farthest 12.6 um from u_burst.end_onu\[0\]$_SDFFE_PP0P_
    eco1: 147 nets to route

Legalization moved no new cell more than 3.6 um from its start.

3 Routing
=========

The 147 touched nets lost their wires and were routed again after an
incremental global route. The detailed router's violation count fell over
its iterations as below, and check_antennas found 0 net and 0 pin
violations.

=========  ==========
Iteration  Violations
=========  ==========
0          375
1          119
2          101
3          17
4          0
=========  ==========

The router also rerouted neighbours of the touched nets, so the sign-off
command counts 202 rerouted nets. Total wire length is 293,869 um, against
293,225 um in release 1.1. The patch stage took about 15 minutes with 12
threads, and the whole ECO from synthesis to GDS 23 minutes.

4 Timing
========

The hold and setup stages found nothing to repair (flow timing with the
flow's own extraction: hold +1.9 ps at FF in both modes, setup +17.5 ps at
SS in func). The worst paths through the new cells are given below.

==========  ================================  ==================================  ==========
Check       Start                             End                                 Slack (ps)
==========  ================================  ==================================  ==========
setup, SS   mac_ann_onu[6] (fr_clk)           u_burst.taps_cancel_active/D        +786.0
hold, FF    u_burst.los_seen                  u_burst.th_cancel_end/D             +14.8
==========  ================================  ==================================  ==========

The sign-off slack of release 1.1 (run 15) and of the ECO (run 17) is given
below by mode and corner.

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, 1.1      Setup, ECO      Hold, 1.1       Hold, ECO
               (ps)            (ps)            (ps)            (ps)
=====  ======  ==============  ==============  ==============  ==============
func   SS      +17.95          +17.51          +25.73          +25.73
func   TT      +199.06         +198.60         +13.71          +13.71
func   FF      +171.29         +171.81         +2.46           +1.94
shift  SS      +748.9          +748.9          +15.61          +13.67
shift  TT      +766.5          +766.5          +13.44          +12.36
shift  FF      +774.7          +774.7          +2.46           +1.94
=====  ======  ==============  ==============  ==============  ==============

The worst paths did not move: setup at SS stays on the filter's alignment
path, and hold at FF on the eye memory's data input
(u_eyemon.u_upper_mem.wdata_q[0] to wd_in[0]), which lost 0.52 ps. Hold
in shift at SS lost 1.94 ps on scan_in[30] to u_gearbox.group_data[7]. The
ECO touched neither path, and the changes were not traced to the rerouted
neighbours or to the new extraction. In the Liberty views the setup arcs of
mac_ann_valid and mac_ann_onu grew by 133 to 153 ps at SS, since those
inputs now reach the cancel flags through the skip compare and the APB
grant, and stay under the worst ``mac_`` arc of release 1.1 (873.8 ps). Clock figures moved by less
than a picosecond (clk_div4 insertion 334.7 ps and skew 49.5 ps at SS,
against 335.0 and 49.9), and the signed crossing targets are met on 300 of
712 pairs against 299.

5 Function
==========

The bench cases of the change run in the apb run, one for each case of
section 3.1 of the interface, with writes swept across the edges where the
outcome changes. With loops off, a burst's end values are the presets it
read, and the memory words carry a marker bit that a write-back clears, so
E(M), E(V), M and V are four different words. On the release 1.1 RTL under
the patched bench, the apb run fails and the other eleven pass. The run
stops at the bench's limit of ten errors, whose lines begin as below.

::

    BENCH FAIL presets in flight, write meeting the preset read: ...
    BENCH FAIL presets in flight, writes taken while the burst is pending: ...
    BENCH FAIL presets in flight, writes taken while the burst is active: ...
    BENCH FAIL presets in flight, writes taken from the end up to the write-back load: ...
    BENCH FAIL presets in flight, second and third bursts of the ONU, writes about the second announcement: ...
    BENCH FAIL presets in flight, second burst of the ONU with the swap skipped: ...
    BENCH FAIL presets in flight, preset read meeting a write-back whose thresholds part is cancelled: ...
    BENCH FAIL presets in flight, bursts ended by loss of signal, and the next burst of the ONU: ...
    BENCH FAIL presets in flight, presetn between the write and the write-back: ...
    BENCH FAIL presets in flight, each memory judged on its own: ...
    BENCH FAIL stopped after 10 errors

Each line lists the words read back against those expected, for example
in the pending case:

::

    BENCH FAIL presets in flight, writes taken while the burst is pending: thresholds of ONU 170 hold
    0000000001e3f60a (E(M), written back from presets M), expected 0000000045acf60a (V, the APB value);
    taps of ONU 170 hold 0000000000000240 (E(M), written back from presets M), expected
    40000000000c0002 (V, the APB value); burst of ONU 170 read the thresholds M, expected V; burst of
    ONU 170 read the taps M, expected V; ...

With its error limit raised, the same run gives 35 failures, the other ones
from the collision check whose release 1.1 outcome the change reverses.
The cases whose outcome did not change (a write before the preset read,
one meeting a queued write-back, one after the write-back, another ONU's
entry, a core reset, presetn before the write is taken, failed and low-half
writes) pass on both RTLs. On the patched copy all 12 runs pass.

The figures of the patched copy are given below.

======================================  ==============  ==============
Figure                                  Release 1.1     Patched copy
======================================  ==============  ==============
lines covered                           97.97%          98.02%
branches covered                        95.62%          95.80%
mutants caught, all modules             30 of 30        30 of 30
mutants caught, control logic           20 of 20        20 of 20
bench runs passing                      12 of 12        12 of 12
======================================  ==============  ==============

The draw placed one mutant in the new logic (the set value of
th_cancel_active stuck at 1), which the threshold run caught. Thirteen
further mutants of the cancel logic were tried by hand outside the project.
Twelve were caught, by the apb run, and two of them by one sweep point
only. The thirteenth, a skipped swap loading the active flags from the
pending flag instead of keeping them, passes every run. From the first
preset read on, the pending ONU of a skipped swap is the active ONU, so
every write sets both flags and they agree at the skipped start. No test
was found that tells them apart, and it stays listed here.

The reference model follows section 5.7 (``gen_cases.py --check-cancel``: 32
scenarios, 197 checks), and every existing case regenerates unchanged. It
models neither resets nor the APB crossing, so the reset rows rest on the
bench alone.

6 Sign-off
==========

Equivalence proves the ECO netlist against the synthesis of the patched RTL
(6 of 6 items), and the frozen check holds ports, pins, pin order, outline,
placement and clock tree against the release 1.1 database, with the six new
flops allowed on the clock tree:

::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 6 changes
    figures: cells_added=89 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=202

Run 17's first sign-off run read a patched copy made before the bench cases
were final, so its bench, coverage, mutants and gate-level runs failed on a
loss-of-signal case that still followed an earlier text, and its record
check failed because runs/signoff.csv had no rxdsp_eco1 rows yet. Every other
check passed. The second run, on a fresh copy with the final patches and
``--record``, passed every check and wrote the figures now in
runs/signoff.csv:

::

    FAIL  bench        15 of 16 items passed        (first run, earlier bench)
    SIGNOFF FAIL rxdsp_eco1 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, record
    PASS  bench        16 of 16 items passed        (second run)
    PASS  gatesim, coverage, mutants, equiv, rtl, frozen, slack, drc, lvs, ir, goals
    SIGNOFF PASS rxdsp_eco1: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed on the ECO's netlist and database in run 17. They
are given below.

===================  ======  ===============================================================
Check                Result  Figure
===================  ======  ===============================================================
scan-shift           PASS    32 chains, 1,160 cycles, longest chain 216 flops
reset-fourstate      PASS    9 outputs known in 4 phases of 1,024 edges, final netlist
reset-phase          PASS    31 rst_n and 12 presetn pulses, final netlist
clock-report         PASS    10 of 10 at SS and at FF
crossing-report      PASS    26 of 26 at SS and at FF
floorplan-final      PASS    SLVT on 4.5% of 49,959 cells, 6,433 scan flops, 0 without scan
===================  ======  ===============================================================

7 Release build
===============

Run 18 rebuilt release 1.1 in a fresh clone, and its databases equal run
15's at every stage (6_final e71e6ec73fe919bc63d1). Its one ``make signoff``
then built the ECO, its views and both sign-offs, and ended with status 0:

::

    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rxdsp_eco1: 31 passed; not applicable: antenna, levels, faults
    eco-signoff: sign-off command and own checks status 0
    signoff: sign-off command and own checks status 0

The ECO's record check compared its figures with the rows that run 17
recorded (20 of 20), and its rebuilt check found the committed views/eco1
equal to the ones it built. Every own check of both levels passed. The ECO
stages of runs 17 and 18 wrote the databases below (first 20 hexadecimal
digits of the SHA-1). The synthesized netlists differ only in their source
path attributes, which name each build's folder.

==================  ====================  ====================
Stage               Run 17                Run 18
==================  ====================  ====================
7_1_eco1_patch      ce6e66e402c9bd01e7a8  ce6e66e402c9bd01e7a8
7_2 to 7_4          ce6e66e402c9bd01e7a8  ce6e66e402c9bd01e7a8
5_route (filled)    5ce565439b6e96242c7e  5ce565439b6e96242c7e
6_final             5ce565439b6e96242c7e  5ce565439b6e96242c7e
6_final.v           585c4262fad6b00b08ba  585c4262fad6b00b08ba
==================  ====================  ====================

The hold and setup stages repaired nothing, so they pass the patch's
database on unchanged.

8 Open
======

- The signed crossing targets stay open as in release 1.1 (300 of 712
  pairs), so the block is not signed off as a whole.
- When ONU n owns the active values, a write to one memory alone makes
  the next burst reload both, and the other memory restarts from its stored
  word. A skip per memory would need separate load strobes into adapt and
  the slicer, which are new clock-domain crossings, and was left out of the
  ECO (row R3-1 of the design review).
- The ID register is unchanged, so firmware cannot read which release a
  block is.
- The bench cannot see the clk_div4 edge at which an APB write is taken, so
  the edge cases rest on sweeps about 1.6 to 4 ns apart, not on a hit of
  each edge.
