====================================
Chaffinch-RXDSP Interface
====================================

1 Ports
=======

The ports of ``rxdsp`` are listed below by edge. Timing counts from the
clock named in the last column at the block's pin.

=================================  =====  ====  ===========  =================
Port                               Dir    Edge  Clock        Timing (ns)
=================================  =====  ====  ===========  =================
clk_rx                             in     W                  1244.16 MHz
scan_clk                           in     W                  shift only
rst_n                              in     W     async        section 3.1 of
                                                             the specification
rx_sample[119:0]                   in     W     clk_rx       arrives 0.03 to
                                                             0.33 after the
                                                             pin edge
fe_clk                             out    W                  clk_div4
fe_phase[6:0], fe_gain[3:0]        out    W     fe_clk       output 1.45
fr_clk                             out    E                  clk_div4
fr_data[79:0], fr_valid,           out    E     fr_clk       output 1.6, hold
fr_burst_start, fr_burst_end                                 0.1
mac_ann_valid, mac_ann_onu[7:0],   in     E     fr_clk       input 1.45
mac_ann_offset[15:0]
mac_ann_ready                      out    E     fr_clk       output 1.45
pclk                               in     S                  100 MHz, async
presetn                            in     S     async
apb_psel, apb_penable,             in     S     pclk         input 4.5
apb_pwrite, apb_paddr[15:0],
apb_pwdata[31:0], apb_pstrb[3:0],
apb_pprot[2:0]
apb_prdata[31:0], apb_pready,      out    S     pclk         output 4.5
apb_pslverr
scan_en, test_mode, scan_in[31:0]  in     S     scan_clk     input 2.0
scan_out[31:0]                     out    S     scan_clk     output 2.0
=================================  =====  ====  ===========  =================

Sample j of a word is ``rx_sample[6j+5:6j]``, sample 0 first in time, in
two's complement. In func mode test_mode and scan_en must be 0, and scan_out
is 0.

1.1 Front end
-------------

The front end launches rx_sample on clk_rx. It captures fe_phase and fe_gain
at the rising edge of fe_clk and is assumed to apply them from the samples
that it launches one fe_clk cycle later. fe_clk and fr_clk stop low while the
divider is held during a core reset.

1.2 Framer
----------

fr_data carries group q of a burst for one fr_clk cycle, bit 20k + i being
the decoded bit of lane i of word 4q + k. A bit is 1 for a middle-level
symbol. fr_valid is high for every group of a burst, fr_burst_start with its
first group and fr_burst_end with its last. When fr_valid is low, fr_data
is 0 and both flags are low.

1.3 MAC announcements
---------------------

An announcement is transferred at the fr_clk edge at which mac_ann_valid and
mac_ann_ready are both high. The MAC must hold mac_ann_valid, mac_ann_onu and
mac_ann_offset stable until the transfer. mac_ann_offset counts fr_clk cycles
from the first edge at which mac_ann_valid was high for this announcement to
the cycle at whose start the front end launches the first preamble word. The
smallest offset that is met is 5. A smaller one, counting the cycles spent
waiting for mac_ann_ready, starts the burst 5 cycles after the transfer and
sets STATUS.LATE_START. mac_ann_ready is low from the transfer until 3
cycles after the announced burst has started, so one announcement can be
held while another burst is running.

1.4 APB
-------

The APB4 slave takes 32-bit accesses with at least one wait state. An
access fails with PSLVERR and has no effect when its address is not mapped
(every address with apb_paddr[1:0] other than 0 is not mapped), when it
writes a read-only location, when a write has apb_pstrb other than 4'b1111,
or when the core is in reset. apb_pprot is not used. Read data of a
failed access is 0.

2 Registers
===========

The registers are given below with byte addresses. Unused bits read 0. Reset
values apply after rst_n.

=======  ==========  ======  =====  ==========  ==============================
Address  Register    Bits    Type   Reset       Function
=======  ==========  ======  =====  ==========  ==============================
0x0000   ID          31:0    RO     0x524401nn  nn is TAPS
0x0004   STATUS      0       W1C    0           LATE_START, sticky
                     1       W1C    0           LOS, sticky
                     8       RO     0           burst running
                     9       RO     0           announcement pending
0x0008   PREAMBLE    11:0    RW     64          preamble length P in
                                                clk_div4 cycles
0x000C   LOOP        1:0     RW     2           TH_STEP
                     6:4     RW     2           LMS_STEP
                     10:8    RW     2           PH_STEP
                     14:12   RW     2           GAIN_STEP
                     16      RW     1           TH_EN
                     17      RW     1           LMS_EN
                     18      RW     1           PH_EN
                     19      RW     1           GAIN_EN
0x0010   LOS_COUNT   15:0    RW     1024        words, 0 disables
0x0014   EYE_CTRL    0       W      0           START, starts a sweep
                     8       RO     0           BUSY
                     9       RO     0           DONE, cleared by START
0x0018   EYE_DWELL   15:0    RW     256         words per bin, 0 acts as 1
0x001C   CAP_CTRL    0       W      0           TRIGGER
                     1       W      0           AT_BURST, with TRIGGER
                     8       W      0           REARM
0x0020   CAP_STATUS  0       RO     0           ARMED, waiting for a burst
                     1       RO     0           BUSY
                     2       RO     0           DONE
=======  ==========  ======  =====  ==========  ==============================

Bits of type W read 0. A write of 1 to a W1C bit clears it. A write to
PREAMBLE, LOOP or LOS_COUNT while a burst is pending or active takes effect in
that burst at edges that are free.

2.1 Memory windows
------------------

The memories are mapped as windows. Each 64-bit word occupies two 32-bit
locations, the low half at the lower address.

===============  =================  =====  ====================================
Address          Memory             Type   Location of entry n
===============  =================  =====  ====================================
0x1000-0x17FF    taps               RW     0x1000 + 8n, n the ONU
0x1800-0x1BFF    thresholds         RW     0x1800 + 4n
0x2000-0x27FF    statistics         RW     0x2000 + 8n
0x3000-0x33FF    eye upper          RO     0x3000 + 8n, n the bin
0x3400-0x37FF    eye lower          RO     0x3400 + 8n
0x4000-0x5FFF    capture banks 0-3  RO     0x4000 + 0x800b + 8n, bank b
===============  =================  =====  ====================================

A write to the low half of a 64-bit word goes into the write holding
register and does not access the memory. A write to the high half writes
the memory word with the high half from apb_pwdata and the low half from the
write holding register. A read of the low half reads the memory word,
returns its low half and keeps its high half in the read holding register. A
read of the high half returns the read holding register without accessing
the memory. Both holding registers are shared by all windows, so firmware
accesses the low half first. presetn clears both holding registers to 0, and
rst_n leaves them.

3 Shared resources
==================

The table below gives the outcome wherever two requests can meet on one
address or resource. The per-ONU memories serve preset read, write-back,
statistics read-modify-write and APB in that order.

===================================  ========================================
Requests                             Outcome
===================================  ========================================
preset read and APB write of the     The preset read takes the old value, and
same ONU, taps or thresholds         the APB write lands after it and cancels
                                     the burst's write-back to that memory
                                     (section 3.1).
write-back and APB write of the      An APB write taken from the preset read
same ONU, taps or thresholds         up to the edge that loads the write-back
                                     register cancels the write-back, so the
                                     memory holds the APB value. One that
                                     meets a queued write-back lands after
                                     it, so the memory holds the APB value.
write-back and APB read of the       A queued write-back is written first
same ONU                             and the read returns it. After a
                                     cancelled write-back the read returns
                                     the memory word.
preset read and a queued write-back  The queued values are forwarded to the
of the same ONU                      preset read. A cancelled write-back is
                                     not queued, so the read takes the
                                     memory word.
statistics read-modify-write and     The read-modify-write completes first,
APB write of the same ONU            so an APB clear that meets it leaves 0.
                                     An APB write that lands before it is
                                     incremented.
statistics read-modify-write and     The read returns the updated word.
APB read of the same ONU
capture write and APB read of a      The capture write goes first. A read
capture bank                         while a capture runs returns old or new
                                     content, so the order is free. Firmware
                                     reads after CAP_STATUS.DONE.
eye write and APB read of one bin    The eye write goes first, and the read
                                     returns the new word.
TRIGGER while a capture is armed,    Ignored, with no error.
running or done, also in a write
whose REARM clears DONE
REARM while a capture is armed or    Ignored. Otherwise REARM clears DONE.
runs
START while a sweep runs             Ignored.
announcement while one is pending    Held off by mac_ann_ready. The wait
                                     counts against the offset.
hardware set and APB clear of a      The set wins.
sticky STATUS bit in one cycle
an access and the start of a core    An access that the clk_div4 side takes
reset                                while the core reset is asserted fails
                                     with PSLVERR and no effect. One taken
                                     before it completes with its effect,
                                     and a register it wrote is then cleared
                                     by the reset. An eye or capture read
                                     cut by the reset fails with PSLVERR.
two APB accesses                     Served in order, one at a time.
===================================  ========================================

3.1 APB writes to presets in flight
-----------------------------------

Firmware can re-preset an ONU while its bursts keep arriving. An APB write
to entry n of the taps or thresholds memory holds until a preset read of ONU
n takes it, because it cancels the write-back to that memory of every burst
whose values were read before the write (section 5.7 of the specification).
The next announcement of ONU n then reads presets even when ONU n owns the
active values, so the write reaches the next burst of ONU n. The statistics
write-back is never cancelled. The outcomes for one ONU n and
one memory are listed below. V is the APB value, M the word that the preset
read of the burst took, and E the burst's end value. "Taken" is the clk_div4
edge at which the memory's input registers take the write, and for a taps
word it is the write of the high half.

==============================  =============================  ===============
APB write to entry n            Burst of ONU n                 Memory holds
                                                               afterwards
==============================  =============================  ===============
taken before the preset read    reads V as presets and writes  E
                                E back
meeting the preset read (A)     reads M, the write lands       V
                                after it, write-back
                                cancelled
taken while the burst is        runs on M, write-back          V
pending (after A, up to S)      cancelled
taken while the burst is        runs on M, write-back          V
active (S up to its end)        cancelled
taken from the end up to the    write-back cancelled           V
edge that loads the
write-back register
meeting a queued write-back     write-back written first, the  V
                                APB write lands after it
taken after the write-back      nothing more is written        V
second burst of ONU n, write    the second burst's swap is     V, then the
taken after the first burst's   not skipped, it reads V as     second burst's
preset read and before the      presets, and the first         end value
second announcement             burst's write-back is
                                cancelled
second burst of ONU n with the  the second burst runs on the   V, then the
swap skipped, write taken at    first burst's values, both     third burst's
or after the second             write-backs are cancelled,     end value
announcement (A)                and the third burst of n
                                reads V
to another ONU's entry m        written back as usual, entry   E in entry n,
                                m is not touched by ONU n      V in entry m
burst ended by loss of signal,  write-back cancelled, and the  V
write taken up to the edge      next burst of n reads V,
that loads the write-back       because its swap is not
register                        skipped
burst ended by loss of signal,  the write lands after the      V
write taken after its           write-back, and the next
write-back                      burst of n reads V, because
                                its swap is not skipped
core reset (rst_n) between the  every burst and its queued     V
write and the write-back        write-back are dropped, and
                                the next burst of n reads V
presetn between the write and   the write stands and the       V
the write-back                  write-back is cancelled
presetn before the write is     the write has no effect        E
taken
==============================  =============================  ===============

Each memory is judged on its own. A write to the thresholds entry alone
leaves the taps write-back in place, and the reverse. When ONU n owns the
active values, a write to one memory alone makes the next burst of n read
both. The other memory then gives its stored word, which does not yet hold
the end value of a burst of n that is still running. Firmware that
re-presets an ONU while its bursts follow each other should therefore write
both entries. A later preset read of ONU n takes V, after which the rules
start again for that burst. A failed access (PSLVERR) cancels nothing.

4 Behaviour in reset
====================

The table below gives each port's behaviour while the logic behind it is in
reset, and in the first cycle after.

==================  ======================================  =================
Port                In reset                                First cycle after
==================  ======================================  =================
mac_ann_ready       low from the first clk_div4 edge after  high after the
                    the core reset is seen                  first clk_div4
                                                            update (edge 12
                                                            of section 3.1 of
                                                            the
                                                            specification),
                                                            so a transfer at
                                                            the next edge is
                                                            accepted
fr_valid,           low, fr_data 0                          low until a burst
fr_burst_start,                                             starts
fr_burst_end
fe_phase, fe_gain   0                                       0 until the first
                                                            burst's switch
apb_pready,         presetn: low, prdata 0. Core reset:     an access after
apb_pslverr,        accesses complete with PSLVERR          presetn or after
apb_prdata                                                  the slave sees
                                                            the core out of
                                                            reset completes
                                                            normally
fr_clk, fe_clk      running in DRAIN and START, stopped     running
                    low in HOLD
scan_out            0 in func                               0 in func
==================  ======================================  =================
