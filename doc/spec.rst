=====================================
Chaffinch-RXDSP Specification
=====================================

1 Design
========

Chaffinch-RXDSP is the burst-mode duobinary upstream receiver for one 50G-PON
OLT port. Every cycle of the 1244.16 MHz sample clock it takes twenty 6-bit
ADC samples, equalizes them with a feed-forward filter toward a duobinary
target, decides each symbol against two thresholds and decodes precoded
duobinary to bits. A burst controller loads each ONU's presets before the
preamble, writes the converged values and statistics back when the burst
ends, and gears the bits out to the framer at 80 bits per 311.04 MHz cycle.
Throughput is 20 symbols per clk_rx cycle, continuous.

The block is one flat level in ASAP7 named ``rxdsp``. The tap count ``TAPS``
is a parameter of the top (default 5, range 3 to 6). Port and register
details are given in the Chaffinch-RXDSP Interface document.

1.1 Terms
---------

The following terms are used throughout.

============  ================================================================
Term          Meaning
============  ================================================================
word          the twenty samples of one clk_rx cycle, sample 0 first in time
W(j)          word j of a burst, W(0) being the first preamble word
S             the clk_div4 edge at which a burst starts (section 5.3)
edge n        clk_rx rising edge n; clk_div4 edge k coincides with edge 4k
P             the preamble length in clk_div4 cycles (register PREAMBLE)
group         four words W(4q) to W(4q+3), one 80-bit framer word
============  ================================================================

Edge numbering is relative. clk_div2 rises at every even edge and clk_div4 at
every edge that is a multiple of four, so that "clk_div4 edge k" and "edge
4k" name the same instant.

2 Clocks and modes
==================

2.1 Clocks
----------

The clocks are listed below. The names are those of the constraints and the
sign-off limits.

==========  ===============================  ============  ===================
Clock       Source                           Period (ns)   Registers
==========  ===============================  ============  ===================
clk_rx      port ``clk_rx``                  0.803755      align, ffe, slicer,
                                                           eye compare, capture
                                                           staging, gearbox
clk_div2    2:1 divider                      1.60751       adapt, capture banks
clk_div4    4:1 divider                      3.21502       burst, memories,
                                                           registers, port
                                                           registers
fr_clk      port ``fr_clk``, from clk_div4   3.21502       framer and MAC side
fe_clk      port ``fe_clk``, from clk_div4   3.21502       front-end side
pclk        port ``pclk``                    10.0          APB slave
scan_clk    port ``scan_clk``                10.0          every flop in shift
==========  ===============================  ============  ===================

clk_rx, clk_div2 and clk_div4 are synchronous. Every path between them is
timed as a single cycle of the faster clock, with no false path, clock group
or multicycle. pclk is asynchronous to all of them.

A clk_rx register that a clk_div2 or clk_div4 register reads changes only at
edges where that divided clock does not rise, in most cases only at the
edges where the divider passes from A to B or from C to D. In silicon the
divided clock captures the value held before a common edge, because hold is
met there. In a zero-delay simulation the divided clocks come from the
divider's registers and rise one step after clk_rx, so a value that changed
at a common edge would be captured one divided-clock cycle early. With the
rule above both capture the same value at the same edge.

2.2 Divider
-----------

The divider is two flops on clk_rx whose outputs are the two divided clocks.
The state table below gives their sequence. State D is the held state, so
both clocks are low while the divider is stopped and both rise together at
the first edge after it restarts.

=======  ========  ========  ============  ========================
State    clk_div2  clk_div4  Next (run)    Next (held)
=======  ========  ========  ============  ========================
A        1         1         B             D
B        0         1         C             D
C        1         0         D             D
D        0         0         A             D
=======  ========  ========  ============  ========================

clk_div2 toggles at every edge while running, and clk_div4 toggles at the
edges where clk_div2 is low. Both clocks therefore rise together at every
fourth edge.

2.3 Modes
---------

There are two modes. In ``func`` test_mode and scan_en are 0. In ``shift``
both are 1, every flop is clocked by scan_clk through a clock mux on each
tree, and the divider is bypassed. The scan chains are described in section
10.

2.4 Hand-off constraints
------------------------

The block is handed over with one SDC file for each mode,
``rxdsp_func.sdc`` and ``rxdsp_shift.sdc``, in ps and fF. They are the files
that sign-off times. The implementation flow reads a third file that frees
the test controls so that one repair pass covers both modes, and it is not
handed over.

The clocks that the two files define are listed below.

==========  =====  ==================================  ======================
Clock       Mode   Defined on                          Definition
==========  =====  ==================================  ======================
clk_rx      func   port ``clk_rx``                     period 803.755 ps
clk_div2    func   output of the clk_div2 root buffer  clk_rx divided by 2
clk_div4    func   output of the clk_div4 root buffer  clk_rx divided by 4
fr_clk      func   port ``fr_clk``                     clk_div4 divided by 1
fe_clk      func   port ``fe_clk``                     clk_div4 divided by 1
pclk        func   port ``pclk``                       period 10,000 ps
scan_clk    shift  port ``scan_clk``                   period 10,000 ps
fr_clk,     shift  ports ``fr_clk``, ``fe_clk``        scan_clk divided by 1
fe_clk
==========  =====  ==================================  ======================

The divided clocks are defined on the root buffer after each divider flop,
because a clock defined on the flop output stops the clock tree builder
there. fr_clk and fe_clk are generated clocks on the output ports, so the
``fe_``, ``fr_`` and ``mac_`` budgets count from the clock edge that the far
end receives at the pin, with the block's own tree to that pin included.
Setup uncertainty is 3% of each period and hold uncertainty 10 ps. Cell and
net delays are derated by 5% each way, and SRAM cells by 10% because their
views are typical-only.

The port budgets are those of the Chaffinch-RXDSP Interface. The table below
gives the clock and reference point from which each counts.

===============================  ========  ==================================
Ports                            Clock     Counted from
===============================  ========  ==================================
rx_sample                        clk_rx    the clk_rx edge at the pin
fe_phase, fe_gain                fe_clk    the fe_clk edge at the pin
fr_data, fr_valid, flags,        fr_clk    the fr_clk edge at the pin
mac_ann ports
APB ports                        pclk      the mean pclk arrival at the
                                           port registers
every data port, in shift        scan_clk  the mean scan_clk arrival at the
                                           port registers
===============================  ========  ==================================

rx_sample counts from the pin because the front end launches it from the
PLL clock that the clk_rx pin carries, and the falling-edge capture register
sees the tree latency. pclk and scan_clk are not forwarded, so their budgets
count from the mean arrival at the port registers. The SDC finds the
register nearest that mean with ``at_mean_arrival``, a procedure of the
sign-off installation that the files source.

The case analysis of each mode is given below.

===============  ========  ========================================
Port             func      shift
===============  ========  ========================================
test_mode        0         1
scan_en          0         1
scan_clk         0         clock
scan_in          0         timed input
clk_rx, pclk     clocks    0
===============  ========  ========================================

In func the constants on scan_clk and scan_in hide only the deselected clock
mux inputs and SI pins. In shift the constants on clk_rx and pclk hide only
the deselected clock mux inputs, and no capture cycle is timed because
scan_clk serves shift only.

The exceptions are listed below. There is none between clk_rx, clk_div2 and
clk_div4, and none in shift other than the two reset rows.

=================  ===================  ==================  ==================
From               To                   Setup               Hold
=================  ===================  ==================  ==================
pclk               clk_div4, and back   3,215.02 ps, no     cut
                                        clock latency
pclk               clk_rx, and back     803.755 ps, no      cut
                                        clock latency
``rst_n``          first synchronizer   803.755 ps, no      cut
                   stage                clock latency
``presetn``        first synchronizer   10,000 ps, no       cut
                   stage                clock latency
=================  ===================  ==================  ==================

The pclk and clk_div4 paths are the request, the acknowledge and the
synchronized presetn, each into a two-flop synchronizer, and the address,
data and error bits that the handshake of section 6 holds until they are
loaded. The held bits are loaded at least two periods of the capturing clock
after the request, so a bound of one clk_div4 period keeps them settled for
any phase of the two clocks. The pclk and clk_rx paths are the APB blocked
flag and the core reset state, single levels into two-flop synchronizers. A
late arrival of a level or of a reset pin only moves it to the next sampling
edge. Hold is cut on every one of these paths because their clocks have no
fixed pair of edges, and the synchronizers absorb a missed hold as one more
metastable sample.

The driving cell (BUFx4_ASAP7_75t_R on every input) and the load (10 fF on
every output) stand in for the chip and are left to the top, as are the
chip's own clock sources, its delays from the block pins to the far-end
registers, and the setting of test_mode and scan_en.

3 Resets
========

3.1 Core reset
--------------

``rst_n`` is asynchronous at the pin and is synchronized into clk_rx by two
flops. The synchronized reset drives a sequencer on clk_rx with four states.
While the synchronized reset is asserted the sequencer is put in DRAIN with
its edge count cleared, whatever its state, so the reset alone sets it.

=======  ===================================================================
State    Action
=======  ===================================================================
RUN      Divider running, no domain in reset. Goes to DRAIN when the
         synchronized reset is asserted.
DRAIN    Every clk_rx, clk_div2 and clk_div4 register is held in reset. The
         divider keeps running. Goes to HOLD, after the synchronized reset
         is deasserted, at the first edge that meets all of: at least 16
         edges counted in DRAIN since the release, the APB slave reports
         that it has seen the core reset and will start no request, the
         request and acknowledge of the APB crossing are both low, and the
         divider passes from C to D.
HOLD     Divider held in state D, domains in reset. Goes to START at the
         next edge.
START    Divider running, domains in reset. Goes to RUN after 8 edges.
=======  ===================================================================

The divider has no reset of its own. At the three edges after the
synchronized reset is deasserted it is stepped into state D without cutting a
phase short (A goes to B, and every other state to D), so it has a known
state and a fixed phase to the release whatever state it powered up in. HOLD
then holds it in D for one edge.

The release timing is as follows, with edge 0 the first edge at which both
divided clocks rise after the restart. It holds when the APB slave is already
blocked and the APB crossing idle at edge -2, as after any rst_n pulse that
lasts longer than the APB slave needs to see it (section 3.4). Otherwise
HOLD comes at the first C to D edge after the slave reports, and the first
rise two edges after it.

====================================================  ======================
Event                                                 Edge
====================================================  ======================
rst_n sampled high by the first synchronizer flop     -22
synchronized reset deasserted, DRAIN count restarts   -21
divider stepped into state D                          -20 to -18
sequencer enters HOLD                                 -2
sequencer enters START, divider released              -1
clk_div2 and clk_div4 rise together for the first     0
time
sequencer enters RUN, reset request released          7
first clk_rx register update after reset              8
last clk_div2 and clk_div4 edge in reset              8
first clk_div2 register update after reset            10
first clk_div4 register update after reset            12
====================================================  ======================

The divided domains take their resets from a register on their own clock,
loaded from the sequencer. After a restart each divided domain is in reset
for three of its own edges at least (edges 0, 4 and 8 for clk_div4), and it
is also in reset throughout DRAIN, while the divider runs.

The reset request for the divided domains is a clk_rx register, so the paths
from it into clk_div2 and clk_div4 are single-cycle synchronous paths.

The clk_rx registers that a divided clock reads take the reset request only
at the edges where they may change under the rule of section 2.1 (the
gearbox group register at edges 4k + 3, the others at odd edges). They
therefore clear up to four edges after the request, and never at an edge
where their divided capture clock rises. The slicer's end thresholds take
no reset, so a write-back that the clk_div4 domain loads before it takes the
reset holds the whole end value.

3.2 APB reset
-------------

``presetn`` is asynchronous at the pin and is synchronized into pclk by two
flops. It clears the APB slave and the pclk side of the request and
acknowledge crossing. Its synchronized state is synchronized again into
clk_div4 by two flops and clears the clk_div4 side of the crossing (the
request synchronizer, the acknowledge and the access engine). It does not
clear the register file or any core register. An eye or capture read that
presetn cuts is still served by its unit, and the access engine hands the
next read to that unit only after the cut read has returned.

3.3 Reset interaction
---------------------

The core reset state (asserted from DRAIN to the end of START) is
synchronized into pclk. From the pclk edge at which the APB slave sees it,
the slave finishes an access already handed to the core, starts no new
request, and completes every further access with PSLVERR and no effect. It
then reports itself blocked to the sequencer through a two-flop synchronizer
into clk_rx. The slave also reports itself blocked while presetn holds it in
reset. Only presetn clears the request synchronizer and acknowledge, so a
core reset can neither lose nor repeat an access that the core accepted.

While the core reset is asserted, ``mac_ann_ready`` and ``fr_valid`` are
low from the first clk_div4 edge after the sequencer leaves RUN. Their
registers take the reset request directly, so no announcement is accepted
and no framer word is valid in that cycle.

3.4 Minimum lengths
-------------------

The minimum pulse lengths are given below. A pulse of the minimum length
starts the whole sequence of section 3.1, which then completes on its own.

==========  =====================  =========================================
Reset       Minimum low time       Time to complete after the pin rises
==========  =====================  =========================================
rst_n       3 clk_rx cycles        34 edges from rst_n sampled high to
                                   edge 12 of section 3.1, or 11 pclk
                                   cycles from the assertion if that is
                                   later
presetn     4 pclk cycles          2 pclk cycles, then 2 clk_div4 cycles for
                                   the clk_div4 side
==========  =====================  =========================================

pclk must run while rst_n is asserted, because DRAIN waits for the APB slave.

At power-up both resets must be asserted together with clk_rx and pclk
running, rst_n for at least 4 pclk cycles, and presetn released no earlier
than rst_n. The APB slave and the clk_div4 side of the APB crossing then
hold their reset state before DRAIN decides, and the clk_div4 side sees
presetn with the divider running. A shorter rst_n at power-up lets DRAIN
decide on APB state that is not yet set.

4 Signal path
=============

4.1 Alignment
-------------

The front end launches ``rx_sample`` on clk_rx from its own PLL, so the bus
changes 30 ps to 330 ps after the edge at the clk_rx pin. The block samples
it on the falling edge of clk_rx, which lies inside the stable window for
any insertion delay up to 400 ps, and then registers it on the rising edge
(the alignment register). The alignment register also keeps the last
TAPS-1 samples of the previous word (the tail). The window of a word is the
tail followed by the twenty samples, window index ``m`` from 0 to 18+TAPS.

Samples are 6-bit two's complement (-32 to 31). Sample ``i`` of the word lies
in window index ``i + TAPS - 1``.

4.2 Feed-forward equalizer
--------------------------

Each of the twenty lanes computes

    acc(i) = sum over k = 0 to TAPS-1 of c(k) * x(i - k)

where x(i - k) is window index i + TAPS - 1 - k and c(k) is a 9-bit signed
tap (-256 to 255). The output is

    y(i) = sat8((acc(i) + 32) >>> 6)

where ``>>>`` is an arithmetic shift and sat8 saturates to -128 and 127. A
tap of 64 is unity gain. Each lane is one carry-save tree over the radix-4
Booth rows of all the taps, in four stages: two of compression, the
carry-propagate add, and round and saturate. Each group of four lanes has its
own registered copy of the taps.

4.3 Pipeline
------------

The table below gives the edge at which each stage registers word W(j) of a
burst that starts at clk_div4 edge S. Every later section refers to it.

======================================================  ====================
Stage                                                   Edge
======================================================  ====================
front end launches W(j) on rx_sample                    4S + j
alignment register                                      4S + 1 + j
equalizer stages 1 to 4 (stage 4 is the output)         4S + 2 + j to
                                                        4S + 5 + j
slicer input register (z)                               4S + 6 + j
compare register (decision, error sign, eye compare)    4S + 7 + j
threshold count, first and second stage                 4S + 8 + j,
                                                        4S + 9 + j
threshold add into the replicated registers             4S + 10 + j
error staging register, gearbox slot                    4S + 8 + j
adapt error register (clk_div2, odd j only)             4S + 9 + j
adapt sums register                                     4S + 11 + j
adapt accumulators                                      4S + 13 + j
tap receive register (clk_rx)                           4S + 14 + j
lane tap copies                                         4S + 15 + j
framer port registers, group q                          clk_div4 edge
                                                        S + q + 3
======================================================  ====================

The equalizer output for a word uses the tap copies held during the cycle
before its stage 1 edge. A change of the adapt accumulators at edge e
therefore first affects the word whose stage 1 edge is e + 3.

4.4 Slicer
----------

The slicer decides each lane's output z(i) against the integer thresholds
th_hi and th_lo (8-bit signed):

- upper (+1) when z >= th_hi
- lower (-1) when z < th_lo and not upper
- middle (0) otherwise

The decoded bit is 1 for a middle decision and 0 for an outer one, which
decodes precoded duobinary.

The error sign is taken against level estimates derived from the thresholds.
With h = th_hi and l = th_lo, the estimates (10-bit signed) are

- upper level: h + ((h - l) >>> 1)
- middle level: (h + l) >>> 1
- lower level: l - ((h - l) >>> 1)

They are registered per lane group one edge after the replicated thresholds,
so they follow a threshold change one edge later. The error sign is 1 when z
is below the estimate of its decided level, and 0 otherwise. The error signs
drive the threshold loop (section 4.5) and the adaptation engine (section
4.7).

4.5 Threshold loop
------------------

During the preamble the thresholds are acquired in a decision-directed loop
on the error signs of section 4.4. The thresholds are held as 12-bit signed
accumulators with four fraction bits, and the integer threshold is bits 11
to 4. Each lane gives a vote of +1 when its error sign is 0 and -1 when it
is 1. For each word, with V_hi the sum of the votes of the lanes decided
upper or middle and V_lo the sum over the lanes decided middle or lower:

- th_hi accumulator += sgn(V_hi) << TH_STEP
- th_lo accumulator += sgn(V_lo) << TH_STEP

Here sgn is +1, 0 or -1, so a threshold moves by 2^TH_STEP sixteenths per
word or holds. Both accumulators saturate at -2048 and 2047. Both
accumulators reset to 0.

th_hi lies midway between the upper and middle estimates, and th_lo midway
between the middle and lower estimates. The votes balance when each estimate lies at
the median of z at its level, which puts each threshold at the centre of its
eye when the levels are equally spaced. A threshold that lies off centre in
an open eye still draws votes of one sign, so it is pulled back to the
centre. Only the sign of each sum is used, because the whole sum, up to 20
sixteenths per word, overshoots over the loop delay of four words.

The loop converges when th_hi starts between the middle and the upper level
and th_lo between the lower and the middle level. A threshold that starts
beyond its outer level or across the middle level can settle one level away,
so the presets must place each threshold inside its own eye.

The stages are listed below for a word whose z is loaded into the slicer
input register at edge e.

======  ====================================================================
Edge    Stage
======  ====================================================================
e + 1   compare register, with the decisions and error signs
e + 2   first count stage, the sums of the votes of each group of four
        lanes for th_hi and for th_lo
e + 3   second count stage, the sums over the five groups, registered as
        the signed step of each threshold
e + 4   add into the replicated threshold register beside each lane group
======  ====================================================================

The compare registered at e + 5 is the first to use the updated thresholds.
The loop latency, counted from the edge that loads z into the slicer input
register to the first edge whose compare uses the threshold updated from
it, is therefore 5 clk_rx cycles, against the limit of 6. Decisions of word
W(j + 4) are the first to reflect the update from W(j), and error signs of
W(j + 5) the first whose level estimates reflect it. For the same reason
W(0) votes against the level estimates of the thresholds held before the
switch edge, not those of the presets.

The loop runs for the words W(0) to W(4P - 1) when LOOP.TH_EN is 1. Votes of
other words are not added, and an add takes place only while the
loss-of-signal flag is clear before its edge.

4.6 Loss of signal
------------------

Loss of signal is declared at word W(j) when W(j) is the LOS_COUNT-th
consecutive word of the burst with no upper decision on any lane. The count
starts at W(0) and restarts at every word with an upper decision. It fires
at most once per burst. LOS_COUNT = 0 disables it. Loss of signal ends the
burst (section 5.5), freezes the threshold loop and the adaptation engine,
and sets STATUS.LOS.

4.7 Adaptation engine
---------------------

The adaptation engine runs on clk_div2. It receives the error bus from the
error staging register, which holds for each word the twenty decisions, the
twenty error signs and the signs of all 19 + TAPS window samples. It registers
the odd words of the burst, W(1), W(3) and so on (the table of section 4.3).

An error word updates the loops only when its index j is at least 4P + 1
and the word contains at least one upper decision. In addition, an
accumulator changes at a clk_div2 edge only while the clk_div2 copy of the
loss-of-signal flag, as registered before that edge, is 0. Otherwise every
loop holds.

With s_e(i) = -1 for an error sign of 1 and +1 otherwise, s_x(m) = -1 for a
negative window sample and +1 otherwise, and a(i) the decision (+1, 0, -1) of
lane i, the three loops are:

=======  ==================  ================================================
Loop     Accumulator         Update per error word
=======  ==================  ================================================
taps     17-bit signed, 8    acc(k) -= (sum over i of s_e(i) * s_x(i + TAPS
         fraction bits,      - 1 - k)) << LMS_STEP, saturating at -65536 and
         one per tap         65535; the tap is bits 16 to 8
phase    15-bit, 8 fraction  acc += (sum over i = 1 to 19 of s_e(i) * a(i-1)
         bits, wrapping      - s_e(i-1) * a(i)) << PH_STEP, modulo 2^15; the
                             code is bits 14 to 8
gain     12-bit unsigned, 8  acc += g << GAIN_STEP, saturating at 0 and
         fraction bits       4095, where g counts +1 for each upper lane with
                             error sign 1, -1 for each upper lane with error
                             sign 0, -1 for each lower lane with error sign 1
                             and +1 for each lower lane with error sign 0; the
                             code is bits 11 to 8
=======  ==================  ================================================

The tap update is sign-sign LMS, and the phase update is a Mueller-Muller
timing detector on decisions and error signs. Each loop has its own enable in
LOOP. The sums of an error word are registered at the next clk_div2 edge and
added to the accumulators at the one after.

The tap copies in the lanes follow the accumulators through the tap receive
register beside adapt, which is a single-cycle crossing from clk_div2 to
clk_rx.

4.8 Eye monitor
---------------

The eye monitor compares each lane's z against a swept offset o (8-bit
signed) at the compare stage. For lane i of a word it counts an upper
disagreement when (z >= o) differs from the upper decision, and a lower
disagreement when (z < o) differs from the lower decision. A sweep covers
128 bins, from bin 0 to bin 127, with o = 2b - 128 for bin b. For each bin it
counts the disagreements over EYE_DWELL consecutive words, saturating at
2^20 - 1, and then writes one word into each eye memory. Which word a dwell starts on is free, but every
counted word is compared against the offset of its own bin. The monitor runs
whether or not a burst is active. Its clk_rx registers are clock-gated while
no sweep is running.

4.9 Capture
-----------

The capture unit records 10,240 consecutive samples, as 256 pairs of words,
into the four capture banks on clk_div2. The earlier word of a pair goes into
banks 0 and 1 (samples 0 to 9 and 10 to 19) and the later word into banks 2
and 3. A bank word holds ten samples, sample s of the bank in bits 6s + 5 to
6s, with bits 63 to 60 zero.

A capture starts either at once, at the next pair of words after
CAP_CTRL.TRIGGER is written, or at the next burst start when CAP_CTRL.AT_BURST
is written with it. A capture at a burst start records W(0) as the earlier
word of its first pair. While a capture is armed or running, further triggers
are ignored. A finished capture sets CAP_STATUS.DONE and blocks every trigger
until firmware writes CAP_CTRL.REARM. The staging registers are clock-gated
while no capture is armed or running.

5 Burst controller
==================

5.1 Announcements
-----------------

The MAC announces each burst with a valid/ready transfer on fr_clk of the
ONU index and a 16-bit start offset. The transfer happens at the clk_div4
edge at which both mac_ann_valid and mac_ann_ready are high, the accepting
edge A. The MAC must hold valid and the payload stable until the transfer.

The offset counts clk_div4 cycles from the first edge at which the
announcement was presented. The controller counts the edges at which
mac_ann_valid is high and mac_ann_ready low since the last transfer (the
wait), so the effective offset is the offset less the wait. A core reset
clears the wait. The start edge is

- S = A + offset - wait, when offset - wait >= 5
- S = A + 5 otherwise, with STATUS.LATE_START set and the burst counted as a
  late start

so that the words of the cycle that starts at S (launched at edges 4S to 4S +
3) are W(0) to W(3).

mac_ann_ready goes low at the accepting edge and returns high at edge S + 3,
after the ending burst's write-back is queued. One burst can therefore be
pending while another is active, and the next transfer is at S + 4 at the
earliest.

5.2 Preset load
---------------

The preset load reads the taps and thresholds memories for the announced ONU.
The address registers are loaded at A, the memories are read at A + 1, the
read data is registered at A + 2, and the shadow presets beside the slicer
(clk_rx) and adapt (clk_div2) hold the new values from the first clk_rx edge
after A + 2. The load takes 3 clk_div4 cycles, against the limit of 5. When a
write-back of the same ONU is still queued, its values are forwarded to the
read data register in place of the memory data.

When the announced ONU is the one whose values are active (whether its burst
is still running or has ended), the swap is skipped. No preset is read, no
unit loads presets at its switch edge, and the ``fe_`` registers keep following
adapt's codes. Every unit still copies its end values and starts the new
burst's word count at its switch edge, so the active values run on into the
new burst and the ending burst's write-back still takes place, unless section
5.7 cancels it. The swap is not skipped while a cancel flag of the active
values is set (section 5.7).

5.3 Switching presets
---------------------

Each unit switches from its active values to the shadow presets at its own
edge, so that W(0) meets the new presets in every unit. At its switch edge
each unit also copies its outgoing active values into its end-value
registers, which the write-back reads.

=========================  ================  =================================
Unit                       Switch edge       Note
=========================  ================  =================================
``fe_`` port registers     clk_div4 S - 2    the front end captures the codes
                                             at S - 1 and applies them from
                                             the samples it launches at S on
adapt accumulators         edge 4S - 2       tap copies hold the new taps
                                             from edge 4S, so W(-1) and
                                             W(0) are filtered with them
slicer thresholds, loss-   edge 4S + 6       with z of W(0)
of-signal count
gearbox, framer flags      group 0           fr_burst_start
=========================  ================  =================================

From the switch to clk_div4 edge S + 2 the ``fe_`` registers hold the preset
codes, and from S + 2 on they follow adapt's codes through a clk_div4
register beside adapt. The front end is assumed to apply a code from the
samples that it launches one clk_div4 cycle after it captured the code. The
minimum offset of 5 is the preset load (3) plus that capture and latency (2).

At its switch adapt drops the error words of the ending burst that are still
in flight, so the ending burst's gain and phase are the values at adapt's
switch and the new burst's loops start only at W(4P + 1).

5.4 Framer output
-----------------

The decoded bits of group q of a burst are presented on fr_data for one
clk_div4 cycle after edge S + q + 3, bit 20k + i holding lane i of word
W(4q + k). fr_valid is high for every group of the burst, fr_burst_start on
group 0 and fr_burst_end on the last group. fr_data is 0 and the flags are
low when fr_valid is low. Back-to-back bursts give a continuous fr_valid.

5.5 Burst end
-------------

A burst ends at the start edge S' of the next burst, or at loss of signal.

- At the next start, the last group is q = S' - S - 1. The end values are
  those copied at each unit's switch edge for the new burst.
- At loss of signal at word W(j), the last group is the one that contains
  W(j). Every loop freezes, and the end values are the frozen active values.
  The loss-of-signal flag is set at edge 4S + 8 + j and stays set until the
  slicer's next switch edge.
- A loss of signal of the ending burst that the controller registers at S',
  S' + 1 or S' + 2 still ends that burst at the group that contains W(j),
  with the end values copied at each unit's switch edge. The new burst is
  not affected.

The write-back register is loaded at the third clk_div4 edge after the
controller registers loss of signal, or at clk_div4 edge S' + 3 if that is
earlier. It holds the
ONU, the taps, th_hi, th_lo, the gain and phase codes, and the statistics
increments. It is written to the taps and thresholds memories, and the
statistics word is read and written back with the increments, each as soon
as its memory is free.

The statistics word of an ONU is given below. Every field saturates.

=========  ===============================================================
Bits       Field
=========  ===============================================================
15:0       bursts ended
31:16      late starts
47:32      bursts ended by loss of signal
63:48      length of the last burst in groups
=========  ===============================================================

5.6 Memory arbitration
----------------------

Each per-ONU memory has one port. Requests are served in the order preset
read, write-back, statistics read-modify-write, APB. A statistics
read-modify-write holds its memory for two cycles, so nothing falls between
its read and its write. The outcome of every pair of requests that can meet
on one address is given in the Chaffinch-RXDSP Interface document.

5.7 APB writes to presets in flight
-----------------------------------

A burst's values descend from the taps and thresholds words of its ONU that
its preset read took at A. A burst whose swap is skipped reads no presets and
runs on the active values, so its values descend from the preset read of the
burst that loaded them. An APB write to entry n of the taps or thresholds
memory that is taken after that preset read makes the values of a burst of ONU
n stale. The burst's write-back to that memory is then cancelled, and the
memory keeps the APB value. Each memory is judged on its own, and the
statistics read-modify-write is never cancelled.

An APB write is taken at the clk_div4 edge at which the memory's input
registers take it, and the memory is written at the next edge. Only an access
that writes the memory counts. A write to the low half of a taps word goes
into the write holding register and cancels nothing, and the write to the high
half is the one that is taken. A failed access has no effect and cancels
nothing.

The controller keeps one cancel flag per memory for each set of values in
flight. The flags are given below.

========  ===================================  ============================
Flag      Loaded                               Set afterwards by an APB
                                               write taken to the entry of
========  ===================================  ============================
pending   clear at A + 1, after the preset     the pending ONU
          read (set instead by an APB write
          taken at A + 1 to the pending ONU).
          A skipped swap leaves it as it is
          and does not use it.
active    at S, from the pending flag when     the active ONU, for as long
          presets are loaded and kept          as it owns the active
          otherwise, and set as well by an     values, also after loss of
          APB write taken at S to the pending  signal
          ONU
ending    at the end (S' or loss of signal),   the ending ONU
          from the active flag, and set as
          well by an APB write taken at that
          edge to the ending ONU
========  ===================================  ============================

At the edge that loads the write-back register, the write-back of a memory is
queued only when the ending flag of that memory is clear and no APB write to
the ending ONU's entry is taken at that edge. A cancelled write-back writes
nothing, is not forwarded to a preset read, and holds off no APB access. A
write-back that is queued is written as in section 5.6, and an APB write that
meets it waits and lands after it.

A set active flag of either memory, as it stands before A, also keeps the next
announcement of the active ONU from skipping the swap. That burst reads both
memories at A and loads its presets at the switch edges, as for any other ONU,
so the APB value reaches it. The other memory gives what a preset read gives
at A, the memory word or a queued write-back forwarded to it (section 5.2).
While the burst in flight is still running, its write-back comes only after
that read, so that memory's values start again from the word stored before the
burst in flight. A write to both memories avoids this.

An APB write can never be taken at an A that reads presets, because the preset
read has the memory at that edge, so a write that meets the preset read lands
after it and cancels the write-back. At the A of a skipped swap there is no
preset read, and a write to the ONU's entry taken there sets the active flag,
so it cancels the skipped burst's write-back and reaches the burst after it.
No APB write to any entry of a memory can be taken after the load edge while a
write-back of that memory is queued. A write taken at the load edge itself is
decided before the write-back is queued, and cancels it. The outcome of each
case is listed in section 3.1 of the Chaffinch-RXDSP Interface.

A core reset drops the bursts in flight and the queued write-back, so no
write-back follows it. The flags have no reset. The first burst after a core
reset always reads presets, which clears its pending flag, and the active and
ending flags are loaded from that flag before any write-back uses them.
presetn does not touch the flags, so a write taken before presetn still
cancels the write-back. A write that presetn stops before it is taken has no
effect and cancels nothing.

5.8 Further rules
-----------------

The rules below complete the sections above.

- After rst_n no ONU owns the active values, so the first burst always loads
  presets.
- A preset load sets the fraction bits of every accumulator to zero (th << 4,
  tap << 8, gain << 8, phase << 8).
- The loss-of-signal count restarts with W(0) at its count edge 4S + 8. The
  last words of the ending burst that reach the count stage at or after the
  slicer's switch edge are not counted, and loss of signal of the ending burst is not
  declared at or after that edge.
- At the slicer's switch edge the threshold loop stops adding votes of the
  ending burst.
- The loss-of-signal freeze blocks loop updates only, never a preset load at
  a switch edge.
- The controller registers loss of signal at the first clk_div4 edge after
  the flag is set.
- STATUS bit 8 (running) is set from S until the clk_div4 edge after the
  controller registers loss of signal, or until the burst is followed by the
  next one, and bit 9 (pending) from A to S. LATE_START is set at A + 1, and
  LOS at the second clk_div4 edge after the controller registers loss of
  signal.
- Unused bits of written-back memory words are written as 0.
- The length field of the statistics word counts the groups of the burst that
  were presented with fr_valid. It is replaced at each write-back and
  saturates at 65535.
- No loop runs before the first burst.
- From S + 2 on, the ``fe_`` registers load from the clk_div4 code register,
  which itself loads adapt's codes at every clk_div4 edge.

6 APB crossing
==============

The APB slave on pclk hands each access to the register file on clk_div4
through a four-phase request and acknowledge, each side synchronized by two
flops. The address, write data and direction are held stable from the request
until the acknowledge is seen low again. The register file performs the
access, registers the read data and an error flag, and raises the
acknowledge. The slave completes the APB transfer when it sees the
acknowledge, drops the request, and starts the next request only after the
acknowledge is low. Every APB output is registered.

7 Memories
==========

The nine memories are single-port ASAP7 fakerams without write mask, each
behind a wrapper. Every memory input is driven by a register on the memory's
own clock beside it.

=============  ===============  ==========  =========  =====================
Memory         Master           Size (um)   Clock      Content
=============  ===============  ==========  =========  =====================
taps           fakeram_256x64   16.72 x 42  clk_div4   tap k in bits 9k+8 to
                                                       9k
thresholds     fakeram7_256x32  8.36 x 42   clk_div4   th_hi 7:0, th_lo 15:8,
                                                       gain 19:16, phase
                                                       26:20
statistics     fakeram_256x64   16.72 x 42  clk_div4   section 5.5
capture 0-3    fakeram_256x64   16.72 x 42  clk_div2   section 4.9
eye upper,     fakeram7_128x64  16.72 x     clk_div4   count 19:0, dwell
eye lower                       21.6                   47:32 (1 when
                                                       EYE_DWELL is 0)
=============  ===============  ==========  =========  =====================

The fakeram views are typical-only, so their paths carry a 10% derate, and
power and drop figures that rest on them are estimates.

8 Floorplan
===========

The outline is 1.25 times as tall as it is wide. The core area is the
synthesized cell area plus the macro area, over the starting utilization of
0.52, plus the 625 um2 keep-out. The macro area is 5,287 um2 (six 16.72 x 42
um, one 8.36 x 42 um and two 16.72 x 21.6 um memories).

Data flows from west to east in horizontal lane stripes. The regions are
listed below, with the origin at the south-west corner.

=============  ============================================  ====================
Region         Contents                                      Place
=============  ============================================  ====================
PLL keep-out   nothing, and no M1 to M7 shapes               25 x 25 um at the
                                                             north-west corner
clock root     clk_rx input mux, divider, root buffers,      south-east of the
               clock muxes                                   keep-out
capture row    four capture banks as two mirrored pairs,     north edge, east of
               staging registers                             the root
lane band      lanes 0 (south) to 19 (north), each align,    between the macro
               equalizer, slicer from west to east           rows
adaptation     adapt with its crossing registers             centre of the lane
                                                             band
east column    gearbox, burst controller, eye counters,      east end of the
               ``fr_`` and ``mac_`` registers                lane band
south row      taps, statistics, thresholds and both eye     south edge
               memories as mirrored pairs, APB slave, scan
               ports
=============  ============================================  ====================

Macros sit flush with the core edge on the placement grid, in R0 or MY. Pins
are placed by script in the order of the port table of the Chaffinch-RXDSP
Interface. The keep-out is a hard placement blockage and a routing blockage
on M1 to M7.

9 Clock trees and power
=======================

Insertion delay, counted from the clk_rx pin, is at most 350 ps for clk_rx
and 420 ps for the divided clocks, dividers included. Skew is at most 80 ps
within each domain, and between clk_rx and each divided clock at the flops
that cross between them. The three trees use the same buffer size (BUFx12),
wire layer setting (M5) and non-default rule (root only). The cluster size of
30 sinks and 50 um gives the divided trees a path depth of 2 to 3 buffers
against 4 to 5 on clk_rx. The divider flops sit beside the clk_rx root and
are clocked from the root net, so no part of the clk_rx tree lies in the
divided clocks. The SRAM clock pins are taken off before the tree is built
and each is then fed from a buffer beside the pin. Once the crossing flops
have their delays, that buffer's feed is chosen by timing among the tree
nets above the leaves of the SRAM's input registers and the feeds found
for the other SRAMs of the same clock, through a second
buffer beside the feed's driver so that the feed takes one pin, and the
pin leads the earliest input register by 25 ps at SS on the placement
estimate where the tree allows it. The fe_clk pin is fed from the first two
levels of the clk_div4 tree.

In shift, scan_clk reaches each divided clock mux through a chain of
buffers that puts the mux as far behind the clk_rx mux as the divider does
in func, and the pclk mux through a chain that brings the mean pclk flop
arrival to that of the clk_div4 flops. Where a divided clock would need a
negative delay, the clk_rx mux is delayed instead, and pclk is never
advanced. The paths between trees therefore keep their functional skew in
shift.

The divider path (flop, inverter, root buffer and clock mux) and every
buffer of the divided trees are SLVT, so that the divided clocks, which
start about 100 ps after the clk_rx mux, still reach their latest sinks
earlier than clk_rx reaches its own. Each divided flop that captures from
clk_rx, unless it also launches to clk_rx or sits on a port other than
``fr_``, is hung from an early branch: a buffer beside the clock mux drives
the wire to a region buffer, which feeds the group's leaf. An SRAM follows
the group that holds most of its write registers. The ``fr_`` output
registers are among the early groups, so the fr_clk port buffer is fed from
a trunk of its own beside the clk_div4 mux, with one repeater, and leads
them.

Buffers on leaf nets then set the arrivals. Each early group takes its
delay first, then each divided flop that launches to clk_rx, up to the
latest regular sink of its domain, and last each clk_rx crossing flop, in
two rounds. Each count first keeps every pair of the flop within
70 ps of crossing skew and then puts as many pairs as it can inside the
target window with 5 ps to spare. The counts are judged on the placement
estimate less the offsets that run 10 measured against the routed
extraction (clk_rx 25 ps, divided early branches 14 and 29 ps, regular
divided trees 30 and 40 ps). No early group leads the latest regular sink of
its domain by more than 70 ps, and no clk_rx crossing flop is later than
345 ps or more than 66 ps after the earliest clk_rx sink. A leaf whose
remaining flops fall below that bound after the split takes one buffer.
Each crossing group has a signed latency target, with the capturing clock
20 to 60 ps ahead of the launching one, so that hold at the coincident edge
holds under 5% OCV on the unshared trees. Hold on the pairs that miss it is
met by hold buffers in the data path. The clock
gates are moved to the middle of their flops and upsized to ICGx4 before the
tree, and clk_rx drives its clock mux without a port buffer, which would add
12 ps to every tree.

Signals use M1 to M7 and power uses M8 and M9, fed as block pins on M9. The
grid is M1 and M2 rails, sparse M5, M6 and M7 straps, an M8 and M9 mesh, and
a macro grid over each SRAM. The M5 straps are at half pitch over the three
west columns, so that one runs through the clock root between the keep-out
and capture bank 0, where the rails end at the bank's halo. The static drop limit is 3% per rail, with 3 mW
for each fakeram_256x64 and 1 mW for each other memory. The six 256x64
memories share one master, so the taps and statistics memories are counted
at 3 mW each.

10 Scan
=======

Flops are mapped to DFFHQN (DFFLQN for the falling-edge sample registers)
and swapped for SDFH (SDFL) after the floorplan, then stitched by location
after global placement into 32 chains. Once the clock tree is built, the
chains of each domain are restitched from whole leaves of the tree. The
leaves are taken in falling order of clock arrival, and each goes to the
chain with the most room left, so that most links stay on one leaf and the
others step to an earlier leaf. Each domain keeps its number of chains and
their lengths. No chain mixes clock domains, none ends on a synchronizer's
first stage, and each holds at most 300 flops.
scan_out is gated by test_mode, so it is 0 in func. Cells are LVT first, so
flops and clock buffers are LVT. RVT and SLVT are also allowed, with SLVT at
most 35% of cells.

11 Derived sizes and margins
============================

The main sizes and margins follow from the figures above as listed below.

=============================  ===============================================
Quantity                       Derivation
=============================  ===============================================
sample clock                   24.8832 Gb/s over 20 samples a cycle gives
                               1244.16 MHz (803.755 ps)
capture depth                  256 pairs of 40 samples give 10,240 symbols,
                               in four 256x64 banks of 60 bits a word
framer word                    4 words of 20 bits give 80 bits a clk_div4
                               cycle, 20 symbols a clk_rx cycle
equalizer width                a 6-bit sample times a 9-bit tap needs 15 bits,
                               and six taps need 18 bits before the shift of 6
threshold loop                 compare, two count stages and the add give 5
                               cycles against the limit of 6. A step of
                               2^TH_STEP / 16 per word removes an offset of a
                               quarter of the level spacing (5 at a spacing
                               of 20) in 80 / 2^TH_STEP words, and the loop
                               delay of four words lets a settled threshold
                               swing by about 4 x 2^TH_STEP / 16 either side
                               of the centre, which is 0.25 to 2 for TH_STEP
                               0 to 3
preset load                    address, read and data register give 3
                               clk_div4 cycles against the limit of 5
minimum start offset           preset load (3) plus the front end's capture
                               and latency (2) give 5
mac_ann_ready low time         from A to S + 3, at least 8 clk_div4 cycles
rx_sample window               the bus is stable from 330 ps to 833.8 ps
                               after the pin edge. The falling-edge register
                               samples at 401.9 ps plus its insertion delay L
                               from the pin. Setup margin is 401.9 + L - 330
                               less the input wire, setup time and 24.1 ps of
                               uncertainty, and hold margin 401.9 - L + 30
                               plus the input wire, less hold time and 10 ps.
                               Both are positive for L from 0 to about 400 ps.
                               Run 9 measured +258.6 ps setup and +109.8 ps
                               hold at SS, and +171.9 ps setup and +236.5 ps
                               hold at FF
outline                        (6,337.5 um2 of cells + 5,286.9 um2 of SRAMs)
                               / 0.52 + 625 um2 gives a core of 22,980 um2,
                               136.674 x 170.910 um with a 0.54 um core inset
=============================  ===============================================
