====================================
Chaffinch-RXDSP Integration Notes
====================================

1 Design
========

Chaffinch-RXDSP (``rxdsp``) is the burst-mode duobinary upstream receiver of
one 50G-PON OLT port. It takes twenty 6-bit samples per clk_rx cycle from the
front end, returns phase and gain codes to it, and delivers 80 decoded bits
per clk_div4 cycle to the framer. The OLT places eight copies, one for each
port. A copy has no port that relates it to another, so every copy is timed
on its own and the copies share only pclk and the APB fabric.

The block is one flat ASAP7 hard macro. Release 1.5 mends one RTL fault
of release 1.4 (section 9) by an ECO on the routed release 1.4 database
(run 23). Its views are those in views/eco2/, and its GDS, netlist and
SPEF are written by ``make eco2-views``. The release 1.4 database under it
was built again from the committed sources for that run. Every figure in
this document is marked with the run that gave it. Release 1.5 keeps the
pins, the outline, the keep-out and the supply straps of release 1.1, so
the pin map, keep-out and M9 figures read on run 9 still describe them.

2 Hand-off views
================

``make eco2-views`` writes the hand-off views of release 1.5 into
``build/eco2/views`` from the ECO's routed database, and ``make views``
writes those of the release 1.4 database under it into ``build/views``.
They are listed below.

=====================  ======================================================
File                   Content
=====================  ======================================================
rxdsp.gds              layout, filled
rxdsp.lef              abstract with pins and obstructions
rxdsp.v                routed netlist
rxdsp_slow.spef        extracted parasitics for the SS view
rxdsp_fast.spef        extracted parasitics for the FF view
rxdsp_slow.lib         timing model at SS, 0.63 V, 100 C
rxdsp_fast.lib         timing model at FF
rxdsp_func.sdc         functional mode constraints
rxdsp_shift.sdc        scan shift constraints
=====================  ======================================================

The constraints carried by the two SDC files are described in section 2.4 of
the Chaffinch-RXDSP Specification.

Each Liberty view holds the arcs that write_timing_model gives (rx_sample
and the APB ports, against clk_rx and pclk) and the groups that the view
session adds from its own timing of the same corner, marked in the file.
They are listed below.

==================================  =========================================
Group                               Arcs
==================================  =========================================
generated_clock fr_clk, fe_clk      clk_rx divided by 4
clk_rx to fr_clk and fe_clk         rising_edge, latency over the pin load
fr_clk to the ``fr_`` outputs and   rising_edge
mac_ann_ready
fe_clk to fe_phase and fe_gain      rising_edge
fr_clk to the ``mac_`` inputs       setup_rising and hold_rising
==================================  =========================================

The data arcs count from the forwarded clock's edge at its pin with 10 fF
on it, as the port budgets do. A data arc carries one value for the early
and the late delay, which lies within 15 ps of full timing at both corners.
The installed OpenSTA does not create clocks from a Liberty generated_clock
group, so the chip SDC must define fr_clk and fe_clk on the instance pins
as clk_rx divided by 4. The latency and uncertainty settings, the 5% derate
and the func case analysis come from the hand-off SDC. Scan shift timing is
not in the views.

3 Outline and pins
==================

3.1 Outline
-----------

The outline of run 11 is given below, with the origin at the south-west
corner.

=========================  ===========================================
Item                       Run 11
=========================  ===========================================
die                        136.674 x 170.910 um (23,359 um2)
core                       0.540 to 136.134 um by 0.540 to 170.370 um
standard cells             49,925 cells, 7,084.9 um2
SRAM macros                9, 5,286.9 um2, all inside the outline
signal layers              M1 to M7
supply layers              M8 and M9, pins on M9
=========================  ===========================================

3.2 Pin map
-----------

The pin map below was read from the routed database of run 9
(``6_final.odb``) with OpenROAD. Buses run in ascending bit order, bit 0
first, from south to north on the west and east edges and from west to east
on the south edge. Pins on the west and east edges are M4 shapes of 0.200 x
0.024 um, and pins on the south edge are M5 shapes of 0.024 x 0.200 um. The
north edge has no signal pin.

=====  =====  =================================================  ==============
Edge   Layer  Ports, in order along the edge                     Span (um)
=====  =====  =================================================  ==============
west   M4     rx_sample[0] to rx_sample[119]                     y 44.940 to
                                                                 126.012
west   M4     fe_phase[0] to [6], fe_gain[0] to [3], fe_clk      y 127.020 to
                                                                 141.276
west   M4     clk_rx, scan_clk, rst_n                            y 143.340 to
                                                                 144.972
east   M4     fr_data[0] to fr_data[79], fr_valid,               y 44.940 to
              fr_burst_start, fr_burst_end                       105.900
east   M4     fr_clk                                             y 106.668
east   M4     mac_ann_valid, mac_ann_onu[0] to [7],              y 107.388 to
              mac_ann_offset[0] to [15], mac_ann_ready           125.964
south  M5     apb_psel, apb_penable, apb_pwrite, apb_paddr,      x 1.116 to
              apb_pwdata, apb_pstrb, apb_pprot, apb_prdata,      22.092
              apb_pready, apb_pslverr
south  M5     scan_en, test_mode, then scan_in[i] and            x 22.332 to
              scan_out[i] side by side for i = 0 to 31           37.308
south  M5     pclk, presetn                                      x 37.548 to
                                                                 37.788
=====  =====  =================================================  ==============

The supply pins are given in section 8.

3.3 PLL keep-out
----------------

The sampling PLL keep-out is the 25 x 25 um square at the north-west
corner, from x 0 to 25 um and y 145.910 to 170.910 um. It holds no cell and
no row in run 9. Its M1 to M7 layers were last read on run 6, which has the
same floorplan scripts, and held no shape of the block. The block's M8 and
M9 supply straps do cross it. clk_rx enters on the west edge 2.6 um south of the
keep-out, beside scan_clk and rst_n.

Note that the LEF of run 11 obstructs the whole outline on M1 to M9, the
keep-out included, so a router working from the LEF will not use the
keep-out (section 9).

4 Clocks
========

The block takes three clocks and drives two. They are listed below.

=========  ====  ===========  ===============================================
Clock      Dir   Frequency    Use at the top
=========  ====  ===========  ===============================================
clk_rx     in    1244.16 MHz  from the sampling PLL of this port's front end,
                              the clock against which rx_sample is launched
pclk       in    100 MHz      APB fabric clock, asynchronous to clk_rx
scan_clk   in    100 MHz      tester clock, shift only
fr_clk     out   311.04 MHz   clk_div4, clock of the framer and MAC side of
                              the east-edge ports
fe_clk     out   311.04 MHz   clk_div4, clock of the front-end side of the
                              fe_phase and fe_gain ports
=========  ====  ===========  ===============================================

fr_clk and fe_clk are the block's own clk_div4. fr_clk has a trunk of its
own from the clk_div4 mux, so that it leads the ``fr_`` registers, and
fe_clk is taken from the first levels of the clk_div4 tree. The framer must clock every register that meets an ``fr_`` or
``mac_`` port from fr_clk, and the front end must capture fe_phase and
fe_gain on the rising edge of fe_clk. Each forwarded clock should be routed
beside its bus, because the budgets of section 5 count from the clock edge at
the block pin and a difference between the clock and data wires comes
straight out of them.

The delay from the clk_rx pin edge to the forwarded clock at its pin, on the
early path with 5% OCV, is given below (``make port-report``).

=========  ===================  ===================
Pin        Run 23, SS           Run 23, FF
=========  ===================  ===================
fr_clk     240 ps               146 ps
fe_clk     315 ps               208 ps
=========  ===================  ===================

Both forwarded clocks stop low while the divider is held during a core reset
(section 6). In scan shift they carry scan_clk.

5 Port budgets
==============

The budgets below are those of the functional constraints and the sign-off
limits. Each input is assumed to be driven by a BUFx4_ASAP7_75t_R and each
output to see 10 fF. A budget marked "pin" counts from the clock edge at the
block pin. A budget marked "mean" counts from the mean clock arrival at the
block's port registers, which was 139 ps after the pclk pin edge at SS in
run 23. The slack columns give the worst slack of each group in run 23,
setup at SS and hold at FF, with extracted parasitics and 5% OCV
(``make port-report``).

==============  ========  =====  =================  ==========  ==========
Ports           Clock     From   Budget (ns)        Setup,      Hold,
                                                    run 23      run 23
                                                    (ps)        (ps)
==============  ========  =====  =================  ==========  ==========
rx_sample       clk_rx    pin    arrives 0.03 to    257.0       239.3
                                 0.33 after the
                                 edge
fe_phase,       fe_clk    pin    output 1.45, hold  1387.9      54.6
fe_gain                          0
fr_data and     fr_clk    pin    output 1.6, hold   1111.9      5.6
flags                            0.1
mac_ann_valid,  fr_clk    pin    input 1.45, min 0  759.0       30.6
_onu, _offset
mac_ann_ready   fr_clk    pin    output 1.45, hold  1421.3      101.2
                                 0
apb inputs      pclk      mean   input 4.5, min 0   4700.9      37.4
apb outputs     pclk      mean   output 4.5, hold   5032.6      52.7
                                 0
rst_n           async            one clk_rx period  750.8       cut
                                 to the first
                                 synchronizer
presetn         async            one pclk period    9950.7      cut
==============  ========  =====  =================  ==========  ==========

The slack figures were measured with OpenROAD on the run 23 routed
database and its extraction, with the functional constraints.

An output budget is the time that the far end needs before its capturing
edge, and an output hold is the time for which the far end needs the data
held after it. rx_sample is captured on the falling edge of clk_rx inside
the block, so its window counts from the clk_rx pin with no tree latency in
it. In scan shift every data port has a budget of 2.0 ns both ways against
scan_clk (mean).

6 Reset
=======

rst_n resets the core and presetn the APB slave. Both are asynchronous at
the pins, each is taken by a two-flop synchronizer, and both act
synchronously inside. After rst_n rises the block drains the divided
domains, holds the divider, and restarts it so that clk_div2 and clk_div4
first rise together at one fixed clk_rx edge. When the APB slave has already
seen the core reset, that edge comes 22 clk_rx edges after rst_n is sampled
high. Section 3.1 of the Chaffinch-RXDSP Specification gives the other edge
numbers.

The reset-phase simulation of run 9 applied 31 rst_n and 12 presetn pulses
on the RTL and on the final netlist. In every release both divided clocks
first rose at the same clk_rx edge, 22 edges after rst_n was sampled high
whenever the slave was already blocked. The four-state simulation of the
run 9 netlist found fr_clk, fe_clk and the control outputs known within 9
clk_rx edges of the release after power-up, rst_n alone, presetn alone and
both together, so a chip gate-level simulation needs no initial values in
the block.

The top must drive the resets within the lengths below, from section 3.4 of
the specification.

==========  =====================  ==========================================
Reset       Minimum low time       Time to complete after the pin rises
==========  =====================  ==========================================
rst_n       3 clk_rx cycles        34 clk_rx edges from rst_n sampled high
                                   to edge 12 of section 3.1 of the
                                   specification, or 11 pclk cycles from
                                   the assertion if that is later
presetn     4 pclk cycles          2 pclk cycles, then 2 clk_div4 cycles
==========  =====================  ==========================================

pclk must run while rst_n is low, because the block waits for the APB slave
before it restarts the divider. At power-up both resets must be asserted
together with clk_rx and pclk running, rst_n for at least 4 pclk cycles, and
presetn must be released no earlier than rst_n.

The ports behave as below while the core is in reset.

==================  =========================================================
Port                In core reset
==================  =========================================================
mac_ann_ready       low from the first clk_div4 edge after the reset is seen
fr_valid and flags  low, fr_data 0
fe_phase, fe_gain   0, until the first burst's preset switch
apb_pslverr         every access that reaches the core completes with
                    PSLVERR and no effect
fr_clk, fe_clk      running while the domains drain and restart, stopped low
                    while the divider is held
==================  =========================================================

The framer and the front end must therefore tolerate their clock stopping
low for a few clk_rx cycles during each core reset.

7 Test mode and scan
====================

The two modes are set by test_mode and scan_en as below.

==========  =========  =======  ==============================================
Mode        test_mode  scan_en  Clocks
==========  =========  =======  ==============================================
func        0          0        clk_rx, its divided clocks and pclk. scan_clk
                                and scan_in are not used and scan_out is 0.
shift       1          1        every flop on scan_clk, dividers bypassed.
                                clk_rx and pclk reach no register.
==========  =========  =======  ==============================================

In test mode the clock gates are forced open. The 32 chains hold 6,434 scan
flops in run 23, at most 216 to a chain (chain 5 holds 92, chain 0 holds 120,
and the others 187 to 216). Chain i runs from scan_in[i] to scan_out[i]. No
chain mixes clock domains. Chains 9, 14, 17, 19, 22, 25, 26, 28, 29 and 31
invert the shifted data once. The shift simulation of run 23 passed through
all 32 chains of the final netlist in 1,160 scan_clk cycles.

In shift, scan_clk reaches the clk_div2 and clk_div4 trees through seven
buffers each and the pclk tree through twelve, about 134 and 232 ps at SS,
so that the paths between the trees keep their functional skew. The pclk
flops then see scan_clk at about the clk_div4 flops' mean arrival.

Only the shift is specified and timed. No capture cycle is constrained, so
the chip's test program must not rely on a timed capture.

8 Power and supply grid
=======================

The power of one copy at the functional workload of the testbench (TT,
0.7 V) is given below. The SRAM share rests on the typical-only SRAM views,
so every figure here is an estimate.

=======================  ============
Group                    Run 23 (mW)
=======================  ============
clock tree               4.6
sequential               10.6
combinational            13.0
SRAM macros              33.0
total, one copy          61.2
total, eight copies      490
=======================  ============

The static IR drop of run 23, with an ideal supply at every M9 pin, is given
below. The SRAMs were counted at 3 mW for each 256x64 memory and 1 mW for
each other memory.

=====  ==================  ===================================  ======================
Rail   Worst drop, run 23  Place                                Left of 3% for the top
=====  ==================  ===================================  ======================
VDD    1.52% (10.6 mV)     clk_div2 tree buffer, (82.8, 131.5)  1.48%
VSS    1.46% (10.2 mV)     clk_div2 tree buffer, (82.8, 131.8)  1.54%
=====  ==================  ===================================  ======================

The drops of the block and of the chip grid add, so the top's drop up to the
block pins must stay within the share left in the last column when the chip
holds 3% per rail.

The block is fed only from above, through 25 M9 straps that are also its
supply pins. Each is 1.600 um wide and runs from y 0.531 to 170.379 um. They
lie at the centre lines below, read from the run 9 database, at a pitch of 10.8 um.

=====  =======  ==============================================================
Net    Count    Centre lines (x, um)
=====  =======  ==============================================================
VDD    12       8.34 + 10.8 k for k = 0 to 11 (8.34 to 127.14)
VSS    13       5.94 + 10.8 k for k = 0 to 12 (5.94 to 135.54)
=====  =======  ==============================================================

The top's M9 straps over the block must land on these centre lines with the
same width and net, and every pin must be fed, because the drop above was
computed with all 25 fed. The block fills its core with its own M8 straps at
the same 10.8 um pitch, so the top must route no M8 over the block and join
its M8 mesh to the M9 straps outside the outline.

9 Releases
==========

Releases 1.3 and 1.4 rebuild the block from synthesis, so their
databases, netlists and views are new. Release 1.5 is an ECO on the routed
release 1.4 database, as release 1.2 was on that of release 1.1. Pins,
outline, keep-out, supply straps and the LEF are those of release 1.1. The
views of the releases are listed below.

=================  =============================  ============================
Release            Built from                     Views
=================  =============================  ============================
1.1                commit 21df5ca, ``make         views/ at commit 21df5ca
                   signoff``
1.2                commit 0941560, ``make         views/eco1/ at commit
                   signoff`` (release 1.1, then   0941560
                   the ECO)
1.3                commit 80d7ebd (run 19)        views/ at commit d1ae8f7
1.4                commit 018cf5c (run 21)        views/ at commit 2604956
1.5                release 1.4, then the ECO of   views/eco2/
                   eco/eco2.mk (run 23)
=================  =============================  ============================

Release 1.5 mends one fault of release 1.4. For firmware it differs from
release 1.4 as listed below.

- The length field of the statistics word saturates at 65535 for a burst
  of 131,072 groups or more that ends at the next start. Release 1.4
  stored 0 for such a burst. Bursts ended by loss of signal were not
  affected.

Release 1.5 takes the release 1.4 changes, which differ from release 1.3
as listed below.

- A core reset asserted just before a burst's write-back leaves each
  per-ONU entry with its presets or with the whole end value of the burst.
  Release 1.3 could write the end gain and phase with both thresholds 0.
- After presetn, every eye or capture read completes with a word of its
  own address. A read that presetn cut is still served by its unit, and the
  next read of that unit waits for it. Release 1.3 could return the cut
  read's word, or never complete a capture read.
- A loss of signal declared in the last groups before the next burst
  starts, with its flag set before the slicer's switch edge, ends the old
  burst: its last group carries fr_burst_end, STATUS.LOS is set, and its
  statistics count a burst ended by loss of signal with its length.
  Release 1.3 dropped such a loss of signal.

Releases 1.3 to 1.5 take the release 1.2 change, listed below.

- An APB write to an ONU's taps or thresholds entry, taken after the
  preset read of that ONU's burst in flight, is not overwritten by the
  burst's write-back. The memory keeps the written value.
- The next announcement of that ONU reads presets even when the ONU owns
  the active values, so the written value reaches the next burst of the
  ONU.
- When the ONU's bursts follow each other, firmware should write both its
  taps and thresholds entries to re-preset it. After a write to one memory
  alone, the next burst reads both, and the other memory then gives its
  stored word, which does not yet hold the end value of a burst that is
  still running.
- The statistics are written back as before.

Section 3.1 of the Chaffinch-RXDSP Interface gives the outcome of every
case. No register, address or reset value changed, and the ID register
reads as in release 1.1.

For the chip top, the release 1.5 views replace those of release 1.4 with
no change of floorplan, power grid or pin routing. The ECO added 26 gates
beside the burst controller and no hold buffer, and the Liberty arcs of
the two releases differ by about 0.02 ps.

10 Caveats
==========

The following limits apply to the views of every release.

- The SRAM timing views are typical-only, so paths through the SRAMs carry a
  10% derate instead of corner data, and the SRAM power and every drop
  figure are estimates.
- The hand-off SDC files source the sign-off installation's helper
  (``/opt/signoff/sdc.tcl``), which finds the reference register of the APB
  and scan budgets. An integrator needs that file or the constraints with
  those references resolved.
- The arcs on fr_clk and fe_clk assume about 10 fF on those pins. A heavier
  load moves the forwarded edge (about 2.6 ps/fF at SS, 1.2 ps/fF at FF)
  but not the data, so the framer's hold then reads better in the model
  than in the block.
- The LEF obstructs the keep-out on every layer. A PLL placed in the
  keep-out needs an abstract with the keep-out left open on M1 to M7.
- The Liberty views cover SS and FF only.
- DRC ran on 51 windows of the die, as the sign-off command chose them,
  and 23,132 markers in 16 rules that stock blocks also break were not
  judged (run 11).
