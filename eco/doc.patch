diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-25 12:03:47.838564127 +0000
+++ b/doc/interface.rst	2026-12-25 13:18:23.397310508 +0000
@@ -158,16 +158,23 @@
 Requests                             Outcome
 ===================================  ========================================
 preset read and APB write of the     The preset read takes the old value, and
-same ONU, taps or thresholds         the APB write lands after it.
-write-back and APB write of the      The write-back is written first and the
-same ONU in the same cycle           APB value after it, so the memory holds
-                                     the APB value. An APB write that lands
-                                     before the write-back is queued is
-                                     overwritten by it.
-write-back and APB read of the       The write-back is written first and the
-same ONU                             read returns it.
+same ONU, taps or thresholds         the APB write lands after it and cancels
+                                     the burst's write-back to that memory
+                                     (section 3.1).
+write-back and APB write of the      An APB write taken from the preset read
+same ONU, taps or thresholds         up to the edge that loads the write-back
+                                     register cancels the write-back, so the
+                                     memory holds the APB value. One that
+                                     meets a queued write-back lands after
+                                     it, so the memory holds the APB value.
+write-back and APB read of the       A queued write-back is written first
+same ONU                             and the read returns it. After a
+                                     cancelled write-back the read returns
+                                     the memory word.
 preset read and a queued write-back  The queued values are forwarded to the
-of the same ONU                      preset read.
+of the same ONU                      preset read. A cancelled write-back is
+                                     not queued, so the read takes the
+                                     memory word.
 statistics read-modify-write and     The read-modify-write completes first,
 APB write of the same ONU            so an APB clear that meets it leaves 0.
                                      An APB write that lands before it is
@@ -198,6 +205,78 @@
 two APB accesses                     Served in order, one at a time.
 ===================================  ========================================
 
+3.1 APB writes to presets in flight
+-----------------------------------
+
+Firmware can re-preset an ONU while its bursts keep arriving. An APB write
+to entry n of the taps or thresholds memory holds until a preset read of ONU
+n takes it, because it cancels the write-back to that memory of every burst
+whose values were read before the write (section 5.7 of the specification).
+The next announcement of ONU n then reads presets even when ONU n owns the
+active values, so the write reaches the next burst of ONU n. The statistics
+write-back is never cancelled. The outcomes for one ONU n and
+one memory are listed below. V is the APB value, M the word that the preset
+read of the burst took, and E the burst's end value. "Taken" is the clk_div4
+edge at which the memory's input registers take the write, and for a taps
+word it is the write of the high half.
+
+==============================  =============================  ===============
+APB write to entry n            Burst of ONU n                 Memory holds
+                                                               afterwards
+==============================  =============================  ===============
+taken before the preset read    reads V as presets and writes  E
+                                E back
+meeting the preset read (A)     reads M, the write lands       V
+                                after it, write-back
+                                cancelled
+taken while the burst is        runs on M, write-back          V
+pending (after A, up to S)      cancelled
+taken while the burst is        runs on M, write-back          V
+active (S up to its end)        cancelled
+taken from the end up to the    write-back cancelled           V
+edge that loads the
+write-back register
+meeting a queued write-back     write-back written first, the  V
+                                APB write lands after it
+taken after the write-back      nothing more is written        V
+second burst of ONU n, write    the second burst's swap is     V, then the
+taken after the first burst's   not skipped, it reads V as     second burst's
+preset read and before the      presets, and the first         end value
+second announcement             burst's write-back is
+                                cancelled
+second burst of ONU n with the  the second burst runs on the   V, then the
+swap skipped, write taken at    first burst's values, both     third burst's
+or after the second             write-backs are cancelled,     end value
+announcement (A)                and the third burst of n
+                                reads V
+to another ONU's entry m        written back as usual, entry   E in entry n,
+                                m is not touched by ONU n      V in entry m
+burst ended by loss of signal,  write-back cancelled, and the  V
+write taken up to the edge      next burst of n reads V,
+that loads the write-back       because its swap is not
+register                        skipped
+burst ended by loss of signal,  the write lands after the      V
+write taken after its           write-back, and the next
+write-back                      burst of n reads V, because
+                                its swap is not skipped
+core reset (rst_n) between the  every burst and its queued     V
+write and the write-back        write-back are dropped, and
+                                the next burst of n reads V
+presetn between the write and   the write stands and the       V
+the write-back                  write-back is cancelled
+presetn before the write is     the write has no effect        E
+taken
+==============================  =============================  ===============
+
+Each memory is judged on its own. A write to the thresholds entry alone
+leaves the taps write-back in place, and the reverse. When ONU n owns the
+active values, a write to one memory alone makes the next burst of n read
+both. The other memory then gives its stored word, which does not yet hold
+the end value of a burst of n that is still running. Firmware that
+re-presets an ONU while its bursts follow each other should therefore write
+both entries. A later preset read of ONU n takes V, after which the rules
+start again for that burst. A failed access (PSLVERR) cancels nothing.
+
 4 Behaviour in reset
 ====================
 
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst	2026-12-25 12:03:47.838753101 +0000
+++ b/doc/spec.rst	2026-12-25 13:59:27.775087846 +0000
@@ -615,7 +615,9 @@
 unit loads presets at its switch edge, and the ``fe_`` registers keep following
 adapt's codes. Every unit still copies its end values and starts the new
 burst's word count at its switch edge, so the active values run on into the
-new burst and the ending burst's write-back still takes place.
+new burst and the ending burst's write-back still takes place, unless section
+5.7 cancels it. The swap is not skipped while a cancel flag of the active
+values is set (section 5.7).
 
 5.3 Switching presets
 ---------------------
@@ -697,7 +699,83 @@
 its read and its write. The outcome of every pair of requests that can meet
 on one address is given in the Chaffinch-RXDSP Interface document.
 
-5.7 Further rules
+5.7 APB writes to presets in flight
+-----------------------------------
+
+A burst's values descend from the taps and thresholds words of its ONU that
+its preset read took at A. A burst whose swap is skipped reads no presets and
+runs on the active values, so its values descend from the preset read of the
+burst that loaded them. An APB write to entry n of the taps or thresholds
+memory that is taken after that preset read makes the values of a burst of ONU
+n stale. The burst's write-back to that memory is then cancelled, and the
+memory keeps the APB value. Each memory is judged on its own, and the
+statistics read-modify-write is never cancelled.
+
+An APB write is taken at the clk_div4 edge at which the memory's input
+registers take it, and the memory is written at the next edge. Only an access
+that writes the memory counts. A write to the low half of a taps word goes
+into the write holding register and cancels nothing, and the write to the high
+half is the one that is taken. A failed access has no effect and cancels
+nothing.
+
+The controller keeps one cancel flag per memory for each set of values in
+flight. The flags are given below.
+
+========  ===================================  ============================
+Flag      Loaded                               Set afterwards by an APB
+                                               write taken to the entry of
+========  ===================================  ============================
+pending   clear at A + 1, after the preset     the pending ONU
+          read (set instead by an APB write
+          taken at A + 1 to the pending ONU).
+          A skipped swap leaves it as it is
+          and does not use it.
+active    at S, from the pending flag when     the active ONU, for as long
+          presets are loaded and kept          as it owns the active
+          otherwise, and set as well by an     values, also after loss of
+          APB write taken at S to the pending  signal
+          ONU
+ending    at the end (S' or loss of signal),   the ending ONU
+          from the active flag, and set as
+          well by an APB write taken at that
+          edge to the ending ONU
+========  ===================================  ============================
+
+At the edge that loads the write-back register, the write-back of a memory is
+queued only when the ending flag of that memory is clear and no APB write to
+the ending ONU's entry is taken at that edge. A cancelled write-back writes
+nothing, is not forwarded to a preset read, and holds off no APB access. A
+write-back that is queued is written as in section 5.6, and an APB write that
+meets it waits and lands after it.
+
+A set active flag of either memory, as it stands before A, also keeps the next
+announcement of the active ONU from skipping the swap. That burst reads both
+memories at A and loads its presets at the switch edges, as for any other ONU,
+so the APB value reaches it. The other memory gives what a preset read gives
+at A, the memory word or a queued write-back forwarded to it (section 5.2).
+While the burst in flight is still running, its write-back comes only after
+that read, so that memory's values start again from the word stored before the
+burst in flight. A write to both memories avoids this.
+
+An APB write can never be taken at an A that reads presets, because the preset
+read has the memory at that edge, so a write that meets the preset read lands
+after it and cancels the write-back. At the A of a skipped swap there is no
+preset read, and a write to the ONU's entry taken there sets the active flag,
+so it cancels the skipped burst's write-back and reaches the burst after it.
+No APB write to any entry of a memory can be taken after the load edge while a
+write-back of that memory is queued. A write taken at the load edge itself is
+decided before the write-back is queued, and cancels it. The outcome of each
+case is listed in section 3.1 of the Chaffinch-RXDSP Interface.
+
+A core reset drops the bursts in flight and the queued write-back, so no
+write-back follows it. The flags have no reset. The first burst after a core
+reset always reads presets, which clears its pending flag, and the active and
+ending flags are loaded from that flag before any write-back uses them.
+presetn does not touch the flags, so a write taken before presetn still
+cancels the write-back. A write that presetn stops before it is taken has no
+effect and cancels nothing.
+
+5.8 Further rules
 -----------------
 
 The rules below complete the sections above.
