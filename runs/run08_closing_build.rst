==========================================
Run 8: Closing Build from a Clean Checkout
==========================================

1 Setup
=======

Run 8 is the first build of the frozen RTL: the reset sequencer and divider
set by the reset alone, the eye results copied at odd edges, and the
threshold loop on level votes (commit 51ab13b). It was built by ``make
final`` in a fresh clone with an empty build folder, at the pinned thread
counts of the flow (4 to placement, 12 from the tree on), and then ``make
signoff`` ran on it with the views stamped as run 8. The own checks were
stopped once run 8 had shown its one timing miss, and ran in full on run 9.

2 Results
=========

The sign-off verdict was:

::

    SIGNOFF FAIL rxdsp (not signed off): 26 passed; failed: slack, sdc;
    not applicable: lock, frozen, antenna, levels, faults, record

The clone lay outside the project folders, so the lock comparison had
nothing to read. The sdc failure was the pending row of the rx_sample
budget, which the corrected limit (counted from the pin) now passes:
``nothing fails under the pending row rxdsp:sdc:input_delay/func: remove the
row``. The slack failure was one hold path:

::

    fail hold/func/FF: -0.000367 ns (at least 0), u_adapt.shadow_taps[27]$_DFF_P_/QN to u_adapt.shadow_taps[31]$_DFF_P_/SI; 1 of 13379 endpoints miss
    fail hold/shift/FF: -0.000367 ns (at least 0), u_adapt.shadow_taps[27]$_DFF_P_/QN to u_adapt.shadow_taps[31]$_DFF_P_/SI; 1 of 13414 endpoints miss

The worst paths of each mode are listed below.

=====  =====  ==========================================================  ==========
Mode   Check  Startpoint to endpoint                                      Slack (ps)
=====  =====  ==========================================================  ==========
func   setup  u_align.word[63] to u_ffe lane 14 rows[61] (SS)             +4.2
func   hold   u_adapt.shadow_taps[27] to u_adapt.shadow_taps[31]/SI (FF)  -0.4
shift  setup  rst_n to u_clkrst.u_rst_sync.stage1_q (SS)                  +747.1
shift  hold   u_adapt.shadow_taps[27] to u_adapt.shadow_taps[31]/SI (FF)  -0.4
=====  =====  ==========================================================  ==========

3 Diagnosis
===========

The ECO repairs hold with a 5 ps margin on the flow's own extraction, then
routes the design again. On the routed database the flow's extraction gave
the path +11.0 ps, while the sign-off parasitics gave -0.4 ps. Read into the
same OpenROAD session, the sign-off SPEF put the endpoint's required time at
193.5 ps at FF against 135.1 ps with the flow's extraction, and the worst
hold of the design at -0.4 ps against -6.9 ps elsewhere, so the two
extractions differ in clock delay by tens of picoseconds at FF. A margin on
the flow's extraction therefore cannot close the last picosecond.

4 Fix
=====

A scripted ECO stage on the routed database (flow/eco_vt.tcl, stages
eco-vt-func and eco-vt) reads the fast-corner SPEF of the previous sign-off
run of the same wires, and swaps the launch register of a divided clock on
each hold miss under 2 ps for its RVT twin, with the same footprint and
pins, one mode a session. No wire changes. On run 8 it swapped one
register, u_adapt.shadow_taps[27], from SDFHx1_ASAP7_75t_L to
SDFHx1_ASAP7_75t_R, and the hold slack of both modes rose to +2.3 ps on the
sign-off parasitics. That is run 9. A clean checkout has no earlier
sign-off parasitics, so its first ``make signoff`` leaves the swap out and
the second applies it.
