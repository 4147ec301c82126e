=================================
Chaffinch-RXDSP Design Review
=================================

1 Result
========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second set of cases was worked through
the plan later. Every fault that held is listed below with its failing case,
its severity, the fix now in the specification, and the test or run that
covers it. Severity is high where a requirement would be missed or the design
could not work, and medium where it would work only by luck or at heavy cost.

1.1 First review
----------------

The first review gave the faults below.

=====  ========  =================================  ===============================  ==============================
Row    Severity  Failing case                       Fix                              Covered by
=====  ========  =================================  ===============================  ==============================
DR-1   high      The ``fe_`` codes were timed on    fe_clk is forwarded on the       sign-off sdc and slack on
                 clk_div4, which the front end      west edge and ``fe_`` is timed   the ``fe_`` and ``mac_`` ports
                 cannot see, so a phase step        against it at the pin. ``mac_``
                 could be sampled mid-change.       is timed against fr_clk at
                 ``mac_`` had the same gap.         the pin.
DR-2   high      A plain up-counter divider makes   Divider state table with both    reset-phase simulation on
                 clk_div4 rise on a falling         clocks rising together every     RTL and final netlist
                 clk_div2 edge, and the two first   fourth edge and a held state
                 rise at different edges after      with both low (specification
                 release. The constraints would     section 2.2).
                 credit 1.6 ns where the circuit
                 has 0.8 ns.
DR-3   high      At SS a 6x9 product and a five-    One carry-save tree per lane     placed timing at SS, SLVT
                 way sum cannot fit one clk_rx      over the Booth rows of all       share script
                 cycle without about 54% SLVT.      taps, four stages, LVT first.
DR-4   high      Same ONU twice: the preset read    Swap skipped when the            bench run same_onu
                 outranks the queued write-back,    announced ONU owns the active
                 so the second burst loads values   values. A queued write-back
                 from before the first.             is forwarded to a preset read
                                                    of the same ONU.
DR-5   high      Start offsets 0 to 2 are legal,    Offset unit and origin           bench run offsets
                 but the shadow presets are         stated, minimum 5, smaller
                 loaded only by the third edge.     offsets start at 5 and set
                                                    LATE_START.
DR-6   medium    One switch edge for every unit     Each unit switches at its        bench runs against the
                 puts taps two cycles late and      own edge (specification          model
                 codes after the preamble start.    section 5.3).
DR-7   medium    Loss of signal on no outer-level   Loss of signal on no upper       bench run loss
                 decision never fires on a dark     decision. Adaptation frozen
                 DC-coupled input, and drifted      for error words with no upper
                 values are written back.           decision and after loss of
                                                    signal.
DR-8   medium    rst_n during an APB access can     rst_n state synchronized into    bench run reset_core
                 repeat the access or report an     pclk, presetn state into
                 error for a write that was done.   clk_div4. Only presetn clears
                                                    the handshake.
DR-9   medium    Hold at the coincident edges of    Signed latency target per        crossing report at SS and
                 the crossings fails under OCV      crossing group, registers on     FF, sign-off hold slack
                 with unshared trees.               the SRAM's own clock.
DR-10  medium    A matched delay at the clk_rx      No matched delay. Divided        insertion-delay and skew
                 root breaks the 350 ps limit.      trees one leaf level             script
                                                    shallower.
DR-11  medium    The crossing table left out the    Rows added. A project script     crossing report
                 codes, eye counts, capture read-   lists every crossing flop
                 back and register settings.        from the netlist.
DR-12  medium    A capture trigger during read-     A finished capture blocks        bench run capture
                 back overwrites unread words.      triggers until REARM.
DR-13  low       Memory pins are on the long west   Plan corrected. 32-bit writes    bench run apb
                 edge and there is no write mask.   into 64-bit words use a
                                                    holding register.
=====  ========  =================================  ===============================  ==============================

1.2 Second review
-----------------

The second set of cases gave the faults below. Each held for the plan.

=====  ========  =================================  ===============================  ==============================
Row    Severity  Failing case                       Fix                              Covered by
=====  ========  =================================  ===============================  ==============================
R2-1   high      rx_sample changes 30 to 330 ps     rx_sample is taken on the        func constraints, sign-off
                 after the clk_rx pin edge, but     falling edge of clk_rx and       slack on rx_sample
                 its budget was counted from the    constrained from the pin
                 registers' mean clock arrival.     (specification section 4.1).
                 With 250 ps of insertion the
                 registers sample inside the
                 changing window.
R2-2   high      The divider can stop between the   The sequencer also waits for     bench run reset_core
                 core reset and the APB slave       the slave's blocked flag,
                 seeing it. A request raised in     which the slave raises only
                 that window never gets an          after it has seen the core
                 acknowledge and PREADY stays low.  reset and holds no request.
R2-3   high      When a burst ends at the next      adapt saves its end values       bench run workload and
                 start, adapt already holds the     at its own switch edge, after    same_onu against the
                 next ONU's codes, so those are     only the ending burst's error    model
                 written back as the ending         words, and its loops restart
                 ONU's gain and phase.              at W(4P+1) of the new burst.
R2-4   medium    An announcement that waits for     The wait is counted against      bench run offsets
                 mac_ann_ready starts its burst     the offset, and a result
                 late by the waiting time.          below 5 is a late start.
R2-5   medium    At the minimum offset the codes    The burst controller loads       bench run offsets
                 reach the front end after the      the ``fe_`` registers from the
                 preamble has started.              preset read data at S - 2.
                                                    The minimum offset of 5 is
                                                    the load (3) plus the front
                                                    end's capture and latency
                                                    (2).
R2-6   medium    A repeated ONU whose previous      The swap is skipped whenever     bench run same_onu
                 burst ended on loss of signal      the announced ONU owns the
                 starts from the presets read       active values, including
                 before that burst converged.       after its burst has ended.
=====  ========  =================================  ===============================  ==============================

1.3 Release 1.2 change
----------------------

The write-back cancel of release 1.2 (section 5.7 of the Chaffinch-RXDSP
Specification) was reviewed against the requirements, the specification and
the patch alone, by working writes in every phase of a burst, skipped swaps,
loss of signal, forwarding and both resets through the text and the RTL. The
faults below held and are fixed in the patched copy. A further finding on
the wording of two comments and one paragraph was fixed in the text and has
no row.

=====  ========  =================================  ===============================  ==============================
Row    Severity  Failing case                       Fix                              Covered by
=====  ========  =================================  ===============================  ==============================
R3-1   high      One ONU whose bursts follow each   A set active cancel flag keeps   bench run apb (second and
                 other. A write to its entry sets   the next announcement of the     third bursts of one ONU, loss
                 the active flag, every later       active ONU from skipping the     of signal followed by a burst
                 announcement skips the swap, so    swap, so that burst reads        of the same ONU), model
                 the APB value never reaches a      presets (specification           check-cancel
                 burst and every write-back of      sections 5.2 and 5.7). The
                 that memory stays cancelled (220   other memory then starts from
                 of 220 in a run of 2,000 edges).   its stored word. A skip per
                                                    memory would need separate
                                                    load strobes into adapt and
                                                    the slicer, new clk_div4 to
                                                    clk_div2 and clk_rx
                                                    crossings, so it was left out
                                                    of the ECO.
R3-2   low       The text said that no APB write    The sentence is limited to an    bench run apb (writes swept
                 can be taken at A, but at the A    A that reads presets, and the    about the second
                 of a skipped swap no preset is     write at a skipped A has its     announcement)
                 read and the write is granted.     outcome (interface section
                                                    3.1).
R3-3   low       Section 5.2 said that the ending   Both texts now follow section    bench run apb (read-back
                 burst's write-back still takes     5.7.                             after cancelled write-backs)
                 place after a skipped swap, and
                 the interface said that a read
                 after a write-back returns it.
                 After a cancel both are wrong.
=====  ========  =================================  ===============================  ==============================

1.4 Release 1.3 clock-tree and scan changes
-------------------------------------------

The release 1.3 changes to the SRAM clock feeds, the scan_clk path into
the clock muxes and the scan order (specification sections 9 and 10) were
reviewed against the requirements, the specification and the scripts, and
checked on the run 19 database. The rows are listed below. Scan shift, the
skew and insertion limits with the SRAM clock pins counted as sinks, and
the functional clocks behind the scan_clk delay chains held.

=====  ========  =================================  ===============================  ==============================
Row    Severity  Failing case                       Fix                              Covered by
=====  ========  =================================  ===============================  ==============================
R4-1   medium    A divider flop has the latest      Open. The divider flops should   run 19 record, section 7
                 clk_rx leaf in arrival order and   stay out of the restitch, and
                 ends chain 27 (clk_div2) or 13     each scan_out gate should move
                 (clk_div4), so its QN drives the   beside its chain's new last
                 scan_out gate over a long wire     flop. The flow of releases 1.3
                 (16.2 fF on the clk_div2 divider   and 1.4 (runs 19 and 20) has
                 net in run 19) around the buffer   the fault.
                 that keeps the divider on its
                 root inverter alone. clk_div2
                 reaches its sinks about 13 ps
                 later than the crossing balance
                 planned.
R4-2   medium    The SRAM feed is meant to lead     Open, in signoff/pending         hold-buffers, run 19 record
                 the input registers, but for the   (hold_buffers_sram). A feed
                 four capture banks and both eye    above the early branches or a
                 memories no candidate feed         faster SRAM buffer stage is the
                 reached them (9 to 14 ps behind    next attempt.
                 at SS), so the choice kept the
                 first feed.
R4-3   low       Section 9 said the SRAM feed is    The text now says so.            specification section 9
                 chosen among the nets above its
                 own input registers, but the
                 script also offers the feeds
                 found for the other SRAMs of the
                 same clock.
R4-4   low       Section 9 did not say that the     The text now says so.            specification section 9
                 clk_rx mux is delayed when a
                 divided clock would need a
                 negative delay, nor that pclk is
                 never advanced.
R4-5   low       The restitch checks each flop's    Open. The check should compare   no check yet
                 tree root against its chain but    root and edge.
                 not its active edge, so a chain
                 that mixed SDFH and SDFL flops
                 would pass. The placement stitch
                 separates edges, so no chain does
                 today.
=====  ========  =================================  ===============================  ==============================
