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

The block is one flat ASAP7 hard macro. It is not signed off. The latest
routed run is run 6 (commit adcc3c3), whose sign-off verdict is SIGNOFF OPEN
with 27 checks passed and one open item, the rx_sample budget (section 9).
Every figure in this document is from run 6 and is marked so, because the
figures are replaced by those of each later run.

2 Hand-off views
================

``make views`` writes the hand-off views into ``build/views`` from the routed
database. They are listed below.

=====================  ======================================================
File                   Content
=====================  ======================================================
rxdsp.gds              layout, filled
rxdsp.lef              abstract with pins and obstructions
rxdsp.v                routed netlist
rxdsp.spef             extracted parasitics
rxdsp_slow.lib         timing model at SS, 0.63 V, 100 C
rxdsp_fast.lib         timing model at FF
rxdsp_func.sdc         functional mode constraints
rxdsp_shift.sdc        scan shift constraints
=====================  ======================================================

The constraints carried by the two SDC files are described in section 2.4 of
the Chaffinch-RXDSP Specification.

3 Outline and pins
==================

3.1 Outline
-----------

The outline of run 6 is given below, with the origin at the south-west
corner.

=========================  ===========================================
Item                       Run 6
=========================  ===========================================
die                        136.674 x 170.910 um (23,359 um2)
core                       0.540 to 136.134 um by 0.540 to 170.370 um
standard cells             50,425 cells, 7,125.7 um2
SRAM macros                9, 5,286.9 um2, all inside the outline
signal layers              M1 to M7
supply layers              M8 and M9, pins on M9
=========================  ===========================================

3.2 Pin map
-----------

The pin map below was read from the routed database of run 6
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
corner, from x 0 to 25 um and y 145.910 to 170.910 um. It holds no cell, no
row and no shape on M1 to M7 of the block. The block's M8 and M9 supply
straps do cross it. clk_rx enters on the west edge 2.6 um south of the
keep-out, beside scan_clk and rst_n.

Note that the LEF of run 6 obstructs the whole outline on M1 to M9, the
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

fr_clk and fe_clk are the block's own clk_div4, taken from early branches of
its tree. The framer must clock every register that meets an ``fr_`` or
``mac_`` port from fr_clk, and the front end must capture fe_phase and
fe_gain on the rising edge of fe_clk. Each forwarded clock should be routed
beside its bus, because the budgets of section 5 count from the clock edge at
the block pin and a difference between the clock and data wires comes
straight out of them.

The delay from the clk_rx pin edge to the forwarded clock at its pin, on the
early path with 5% OCV, is given below.

=========  ===================  ===================
Pin        Run 6, SS            Run 6, FF
=========  ===================  ===================
fr_clk     332 ps               201 ps
fe_clk     330 ps               203 ps
=========  ===================  ===================

Both forwarded clocks stop low while the divider is held during a core reset
(section 6). In scan shift they carry scan_clk.

5 Port budgets
==============

The budgets below are those of the functional constraints and the sign-off
limits. Each input is assumed to be driven by a BUFx4_ASAP7_75t_R and each
output to see 10 fF. A budget marked "pin" counts from the clock edge at the
block pin. A budget marked "mean" counts from the mean clock arrival at the
block's port registers, which was 127 ps after the pclk pin edge at SS in
run 6. The slack columns give the worst slack of each group in run 6, setup
at SS and hold at FF, with extracted parasitics and 5% OCV.

==============  ========  =====  =================  ==========  ==========
Ports           Clock     From   Budget (ns)        Setup,      Hold,
                                                    run 6 (ps)  run 6 (ps)
==============  ========  =====  =================  ==========  ==========
rx_sample       clk_rx    pin    arrives 0.03 to    259.0       238.0
                                 0.33 after the
                                 edge
fe_phase,       fe_clk    pin    output 1.45, hold  1410.0      59.2
fe_gain                          0
fr_data and     fr_clk    pin    output 1.6, hold   1025.3      13.6
flags                            0.1
mac_ann_valid,  fr_clk    pin    input 1.45, min 0  979.6       38.7
_onu, _offset
mac_ann_ready   fr_clk    pin    output 1.45, hold  1441.2      81.8
                                 0
apb inputs      pclk      mean   input 4.5, min 0   4727.1      12.0
apb outputs     pclk      mean   output 4.5, hold   4902.9      93.1
                                 0
rst_n           async            one clk_rx period  747.2       cut
                                 to the first
                                 synchronizer
presetn         async            one pclk period    9948.1      cut
==============  ========  =====  =================  ==========  ==========

The slack figures were measured with OpenROAD on the run 6 sign-off database
and parasitics, with the functional constraints. They agree with the
sign-off's own worst output paths (fr_data[3] at +1025.3 ps setup at SS,
fr_data[7] at +13.6 ps hold at FF).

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
first rise together at one fixed clk_rx edge. Section 3 of the specification
gives the edge numbers. The reset-phase simulation of run 6 showed both
divided clocks leaving each of its 9 resets at the same clk_rx edge, on the
RTL and on the final netlist.

The top must drive the resets within the lengths below, from section 3.4 of
the specification.

==========  =====================  ==========================================
Reset       Minimum low time       Time to complete after the pin rises
==========  =====================  ==========================================
rst_n       3 clk_rx cycles        33 clk_rx edges to the first clk_div4
                                   register update, later by up to 6 pclk
                                   cycles while the APB slave has not yet
                                   seen the reset
presetn     4 pclk cycles          2 pclk cycles, then 2 clk_div4 cycles
==========  =====================  ==========================================

pclk must run while rst_n is low. At power-up both resets must be asserted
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

In test mode the clock gates are forced open. The 32 chains hold 6,415 scan
flops in run 6, at most 216 to a chain (chain 4 holds 92, chain 0 holds 120,
and the others 185 to 216). Chain i runs from scan_in[i] to scan_out[i]. No
chain mixes clock domains. Chains 1, 2, 5, 7, 8, 10, 11, 13, 14, 15, 19, 20,
22, 23, 25, 27 and 28 invert the shifted data once. The shift simulation of
run 6 passed through all 32 chains of the final netlist in 1,160 scan_clk
cycles.

Only the shift is specified and timed. No capture cycle is constrained, so
the chip's test program must not rely on a timed capture.

8 Power and supply grid
=======================

The power of one copy at the functional workload of the testbench (TT,
0.7 V) is given below. The SRAM share rests on the typical-only SRAM views,
so every figure here is an estimate.

=======================  ============
Group                    Run 6 (mW)
=======================  ============
clock tree               4.1
sequential               10.4
combinational            12.7
SRAM macros              33.0
total, one copy          60.1
total, eight copies      481
=======================  ============

The static IR drop of run 6, with an ideal supply at every M9 pin, is given
below. The SRAMs were counted at 3 mW for each 256x64 memory and 1 mW for
each other memory.

=====  ==================  ==========================  ======================
Rail   Worst drop, run 6   Place                       Left of 3% for the top
=====  ==================  ==========================  ======================
VDD    1.91% (13.4 mV)     clock leaf buffer at        1.09%
                           (49.8, 39.2) um
VSS    1.61% (11.2 mV)     same buffer                 1.39%
=====  ==================  ==========================  ======================

The drops of the block and of the chip grid add, so the top's drop up to the
block pins must stay within the share left in the last column when the chip
holds 3% per rail.

The block is fed only from above, through 25 M9 straps that are also its
supply pins. Each is 1.600 um wide and runs from y 0.531 to 170.379 um. They
lie at the centre lines below, at a pitch of 10.8 um.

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

9 Caveats
=========

The following limits apply to the run 6 views.

- The SRAM timing views are typical-only, so paths through the SRAMs carry a
  10% derate instead of corner data, and the SRAM power and every drop
  figure are estimates.
- The rx_sample budget is the one open sign-off item. The SDC counts the
  window from the clk_rx pin, while the sign-off limit of run 6 counted it
  from the mean clock arrival at the registers. Read that way the same
  window is -234 to +66 ps at SS.
- The four-state simulation of the final netlist leaves the divider and the
  reset sequencer unknown, so fr_clk, fe_clk and the control outputs stay
  unknown. A chip gate-level simulation must start these registers from a
  known or random two-state value, as the passing gate simulation of run 6
  did.
- The LEF obstructs the keep-out on every layer. A PLL placed in the
  keep-out needs an abstract with the keep-out left open on M1 to M7.
- The SDC files source the sign-off command's ``sdc.tcl`` for the reference
  pin of the APB and scan budgets. Outside that installation the top must
  provide ``at_mean_arrival`` or use the Liberty views instead.
- The Liberty views cover SS and FF only.
- DRC ran on 51 of the die's 252 windows, as the sign-off command chose them,
  and 22,884 markers in rules that stock blocks also break were not judged.
