diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-25 12:03:47.837306560 +0000
+++ b/model/README.rst	2026-12-25 14:47:20.950032826 +0000
@@ -21,6 +21,13 @@
 prints each burst with its edges, presets, end values and bit errors against
 the bits sent.
 
+``python3 model/gen_cases.py --check-cancel`` writes no case. It runs the
+model over the cases of APB writes to presets in flight (section 3.1 of the
+Chaffinch-RXDSP Interface), with each write offered at a chosen clk_div4 edge.
+It checks the presets that each burst read, the edge at which each write was
+taken and what the taps and thresholds memories hold, and it stops at the
+first miss.
+
 1.1 Coverage
 ------------
 
@@ -43,6 +50,12 @@
                   load with forwarding, skipped swap, mac_ann_ready, switch
                   edges, ``fe_`` registers, end values, write-back,
                   statistics, memory arbitration
+APB writes to     memory writes offered at clk_div4 edges during a case
+presets in        (``accesses`` of ``Rxdsp.run``) and held off by the preset
+flight            read and by a queued write-back of that memory, pending,
+                  active and ending cancel flags per memory, cancelled
+                  write-back, no skipped swap while an active flag is set,
+                  failed writes and low-half taps writes
 framer            gearbox and ``fr_`` port registers with their flags
 register file     reset values, STATUS, LOOP fields, memory windows with the
                   holding registers
@@ -55,10 +68,16 @@
 checks them directly. The model raises an error on their windows and on a
 write that starts them, and EYE_CTRL, CAP_CTRL and CAP_STATUS read their reset
 values. Resets, the divider, scan and the APB crossing are not modelled
-either. APB accesses are applied as plain functions before the first cycle
-and after the last cycle of a case, never while a burst is active or pending.
-The front end of the cases does not respond to the ``fe_`` codes, so the gain and
-phase loops run open.
+either. Register accesses and APB reads are applied as plain functions before
+the first cycle and after the last cycle of a case, never while a burst is
+active or pending. During a case only writes to the taps, thresholds and
+statistics windows are modelled. Each is given by the clk_div4 edge at which
+the register file offers it to the memories, in place of the APB crossing, and
+they are taken one at a time in order. A write that presetn stops before it is
+taken is a write never offered, and one taken before presetn stands. The rows
+of the core reset are not checked. The cases under ``tests/cases/`` still apply
+no APB access while a burst is active or pending. The front end of the cases
+does not respond to the ``fe_`` codes, so the gain and phase loops run open.
 
 1.3 Readings
 ------------
@@ -81,8 +100,6 @@
                                                      votes in the threshold
                                                      loop against them. W(0) is
                                                      never adapted.
-11  Thresholds after rst_n, before the first         0 and 0, the reset value
-    preset load.                                     of the accumulators.
 4   Edge at which the loss-of-signal count           When W(0) reaches the
     restarts.                                        count stage (4S + 8). The
                                                      cases give every W(0) an
@@ -108,12 +125,29 @@
 13  Write-back memory cycles.                        From W + 1, after the
                                                      preset read, statistics in
                                                      two cycles. Not visible
-                                                     with APB idle.
+                                                     with APB idle. Reading 15
+                                                     gives the APB side.
 14  ``fe_`` after S + 2.                             ``fe_`` register loaded
                                                      from the clk_div4 code
                                                      register, which samples
                                                      adapt's codes before each
                                                      clk_div4 edge.
+15  APB write offered while its memory is busy.      Taken at the first edge
+                                                     at which neither the
+                                                     preset read (A) nor a
+                                                     queued write-back of that
+                                                     memory, of whichever ONU,
+                                                     has it. The write-back
+                                                     takes the memory from
+                                                     W + 1, so a write offered
+                                                     at W + 1 is taken at
+                                                     W + 2.
+16  Ending flag of a burst ended by loss of signal.  Loaded at the edge at
+                                                     which the controller
+                                                     registers loss of signal
+                                                     (the load edge less 3).
+17  Thresholds after rst_n, before the first         0 and 0, the reset value
+    preset load.                                     of the accumulators.
 ==  ===============================================  ===========================
 
 2 Cases
@@ -133,6 +167,6 @@
                     effective offset 5 and 4, ``fe_`` change at A + 3
 loss        1100    dark tails at the bottom and middle level, loss of signal
                     after and during the preamble
-threshold   1040    threshold acquisition on a noisy random preamble, both
+threshold   260     threshold acquisition on a noisy random preamble, both
                     thresholds preset 5 above the eye centres, TH_STEP 2
 ==========  ======  ==========================================================
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 12:03:47.837387772 +0000
+++ b/model/gen_cases.py	2026-12-25 13:30:37.171824914 +0000
@@ -471,13 +471,328 @@
     return "\n".join(lines)
 
 
+# ============================================================================
+# APB writes to presets in flight
+# ============================================================================
+
+# The loops are off and the input is constant, so a burst's end values E are
+# the presets that it read. The start word M sets bit 31 of the thresholds word
+# and bit 63 of the taps word, and the APB value V sets bits 30 and 62 instead.
+# The write-back writes these unused bits as 0, so M, V, E(M) and E(V) differ.
+
+FILLER = 190
+THRESHOLDS_USED = 0x07FFFFFF
+TAPS_USED = (1 << 45) - 1
+
+
+def cancel_words(onu, apb):
+    """Thresholds and taps words M (apb False) or V (apb True) of an ONU"""
+    if apb:
+        presets = Presets((64, 1, -1, 0, 0), 10, -10, 12, 80 + onu % 40)
+        return presets.threshold_word() | 1 << 30, presets.tap_word() | 1 << 62
+    presets = Presets((64, onu % 3 - 1, 0, 0, 0), 10, -10, 3, 20 + onu % 40)
+    return presets.threshold_word() | 1 << 31, presets.tap_word() | 1 << 63
+
+
+def cancel_run(plan, accesses, cycles, onus, los_count=0, dark=(), snapshots=()):
+    """plan: (cycle, onu, offset); accesses: (edge, address, data[, strobe]);
+    dark: (first, last) word ranges of zero input; snapshots: clk_div4 edges
+    after whose landings the memories are recorded"""
+    model = Rxdsp()
+    for address, value in ((ADDRESS_LOOP, 0x2222), (ADDRESS_LOS_COUNT, los_count)):
+        model.apb.write(address, value)
+    for onu in sorted(set(onus) | {FILLER}):
+        thresholds, taps = cancel_words(onu, False)
+        if onu == FILLER:
+            thresholds, taps = Presets((64, 0, 0, 0, 0), 10, -10, 1, 5).threshold_word(), 64
+        model.apb.write(WINDOW_THRESHOLDS + 4 * onu, thresholds)
+        model.apb.write(WINDOW_TAPS + 8 * onu, taps & 0xFFFFFFFF)
+        model.apb.write(WINDOW_TAPS + 8 * onu + 4, taps >> 32)
+        model.apb.write(WINDOW_STATISTICS + 8 * onu, 0)
+        model.apb.write(WINDOW_STATISTICS + 8 * onu + 4, 0)
+    words = [(20,) * LANES] * (4 * cycles)
+    for first, last in dark:
+        words[first:last] = [(0,) * LANES] * (last - first)
+    recorded = {}
+
+    def record(t, rxdsp):
+        if t % 4 == 0 and t // 4 in snapshots:
+            recorded[t // 4] = {name: list(rxdsp.memories[name].words)
+                                for name in ("taps", "thresholds")}
+
+    model.probes.append(record)
+    offered = []
+    for number, access in enumerate(accesses):
+        edge, address, data = access[:3]
+        strobe = access[3] if len(access) > 3 else 0xF
+        offered.append((edge, address, data, strobe, f"write {number}"))
+    model.run(plan, words, cycles, accesses=offered)
+    if not model.controller.idle():
+        raise SystemExit("check-cancel: a write-back is still open at the end")
+    return model, recorded
+
+
+def thresholds_write(edge, onu, strobe=0xF):
+    return (edge, WINDOW_THRESHOLDS + 4 * onu, cancel_words(onu, True)[0], strobe)
+
+
+def taps_writes(edge, onu):
+    """Low half one edge before the high half, which is the write taken"""
+    taps = cancel_words(onu, True)[1]
+    return [(edge - 1, WINDOW_TAPS + 8 * onu, taps & 0xFFFFFFFF),
+            (edge, WINDOW_TAPS + 8 * onu + 4, taps >> 32)]
+
+
+class CancelCheck:
+    def __init__(self):
+        self.scenarios = 0
+        self.checks = 0
+
+    def expect(self, scenario, what, actual, wanted):
+        self.checks += 1
+        if actual != wanted:
+            raise SystemExit(f"check-cancel: {scenario}: {what} is {actual!r}, expected {wanted!r}")
+
+    def memory(self, scenario, model, onu, thresholds, taps, at=None, recorded=None):
+        words = recorded[at] if at is not None else {
+            "thresholds": model.memories["thresholds"].words, "taps": model.memories["taps"].words}
+        when = f" at edge {at}" if at is not None else ""
+        if thresholds is not None:
+            self.expect(scenario, f"thresholds of ONU {onu}{when}",
+                        hex(words["thresholds"][onu]), hex(thresholds))
+        if taps is not None:
+            self.expect(scenario, f"taps of ONU {onu}{when}", hex(words["taps"][onu]), hex(taps))
+
+    def read(self, scenario, burst, onu, thresholds_apb, taps_apb):
+        thresholds, taps = cancel_words(onu, thresholds_apb)[0], cancel_words(onu, taps_apb)[1]
+        wanted = Presets.unpack(taps, thresholds, 5)
+        self.expect(scenario, f"presets of burst {burst.index + 1}", burst.presets, wanted)
+
+    def edges(self, scenario, model, plan):
+        for burst, (accepted, start, skip) in zip(model.controller.bursts, plan):
+            self.expect(scenario, f"burst {burst.index + 1} edges", (burst.accepted, burst.start, burst.skip),
+                        (accepted, start, skip))
+
+    def taken(self, scenario, model, number, edge):
+        access = model.controller.apb_writes[number]
+        self.expect(scenario, f"edge at which {access.tag} is taken", access.taken, edge)
+
+    def done(self, scenario):
+        self.scenarios += 1
+        print(f"check-cancel: {scenario}: as stated")
+
+
+def check_cancel():
+    check = CancelCheck()
+    onu, other = 160, 161
+    m_thresholds, m_taps = cancel_words(onu, False)
+    v_thresholds, v_taps = cancel_words(onu, True)
+    end_m_thresholds, end_m_taps = m_thresholds & THRESHOLDS_USED, m_taps & TAPS_USED
+    end_v_thresholds, end_v_taps = v_thresholds & THRESHOLDS_USED, v_taps & TAPS_USED
+
+    # Burst from A 10 and S 18, ended by the filler at S' 42. Its write-back
+    # is loaded at 45 and written at 46.
+    base = [(10, onu, 8), (22, FILLER, 20)]
+    base_edges = [(10, 18, False), (22, 42, False)]
+
+    def single_write(scenario, edge, thresholds, taps, read_apb, taken=None):
+        accesses = [thresholds_write(edge, onu)]
+        model, _ = cancel_run(base, accesses, 80, [onu])
+        check.edges(scenario, model, base_edges)
+        check.read(scenario, model.controller.bursts[0], onu, read_apb, False)
+        if taken is not None:
+            check.taken(scenario, model, 0, taken)
+        check.memory(scenario, model, onu, thresholds, taps)
+        return model
+
+    # No write
+    model, _ = cancel_run(base, [], 80, [onu])
+    check.edges("no write", model, base_edges)
+    check.memory("no write", model, onu, end_m_thresholds, end_m_taps)
+    check.done("no write")
+
+    # One thresholds write, from before A to the write-back load
+    for edge in (8, 9):
+        scenario = f"write taken before the preset read (edge {edge})"
+        single_write(scenario, edge, end_v_thresholds, end_m_taps, True, edge)
+        check.done(scenario)
+    scenario = "write meeting the preset read (offered at A 10)"
+    single_write(scenario, 10, v_thresholds, end_m_taps, False, 11)
+    check.done(scenario)
+    for edge in (11, 17):
+        scenario = f"write taken while pending (edge {edge})"
+        single_write(scenario, edge, v_thresholds, end_m_taps, False, edge)
+        check.done(scenario)
+    for edge in (18, 19, 41):
+        scenario = f"write taken while active (edge {edge})"
+        single_write(scenario, edge, v_thresholds, end_m_taps, False, edge)
+        check.done(scenario)
+    for edge in (42, 43, 44, 45):
+        scenario = f"write taken from the end up to the write-back load (edge {edge})"
+        single_write(scenario, edge, v_thresholds, end_m_taps, False, edge)
+        check.done(scenario)
+
+    # Meeting a queued write-back
+    scenario = "write meeting a queued write-back (offered at 46)"
+    single_write(scenario, 46, v_thresholds, end_m_taps, False, 47)
+    check.done(scenario)
+
+    # The other ONU's preset read at 46 holds the write-back off to 47, so the
+    # write offered at 46 is taken at 48.
+    scenario = "write meeting a write-back held off by a preset read"
+    plan = base + [(46, other, 20)]
+    model, recorded = cancel_run(plan, [thresholds_write(46, onu)], 90, [onu, other],
+                                 snapshots=(47, 48, 49))
+    check.edges(scenario, model, base_edges + [(46, 66, False)])
+    check.taken(scenario, model, 0, 48)
+    check.memory(scenario, model, onu, m_thresholds, None, 47, recorded)
+    check.memory(scenario, model, onu, end_m_thresholds, None, 48, recorded)
+    check.memory(scenario, model, onu, v_thresholds, end_m_taps, 49, recorded)
+    check.memory(scenario, model, onu, v_thresholds, end_m_taps)
+    check.done(scenario)
+
+    scenario = "write taken after the write-back"
+    model, recorded = cancel_run(base, [thresholds_write(50, onu)] + taps_writes(52, onu), 80, [onu],
+                                 snapshots=(49,))
+    check.memory(scenario, model, onu, end_m_thresholds, end_m_taps, 49, recorded)
+    check.memory(scenario, model, onu, v_thresholds, v_taps)
+    check.done(scenario)
+
+    # Bursts of the ONU from A 10, 22 and 46, with write-backs loaded at 45,
+    # 69 and 93
+    skip_plan = [(10, onu, 8), (22, onu, 20), (46, onu, 20), (70, FILLER, 20)]
+    scenario = "second burst, write taken before the second announcement"
+    model, recorded = cancel_run(skip_plan, [thresholds_write(20, onu)], 130, [onu], snapshots=(50, 75))
+    check.edges(scenario, model, [(10, 18, False), (22, 42, False), (46, 66, True)])
+    check.read(scenario, model.controller.bursts[1], onu, True, False)
+    check.memory(scenario, model, onu, v_thresholds, end_m_taps, 50, recorded)
+    check.memory(scenario, model, onu, end_v_thresholds, end_m_taps, 75, recorded)
+    check.memory(scenario, model, onu, end_v_thresholds, end_m_taps)
+    check.done(scenario)
+
+    for edge in (22, 30):
+        scenario = f"second burst with the swap skipped, write taken at {edge} (A 22)"
+        model, recorded = cancel_run(skip_plan, [thresholds_write(edge, onu)], 130, [onu],
+                                     snapshots=(50, 75))
+        check.edges(scenario, model, [(10, 18, False), (22, 42, True), (46, 66, False)])
+        check.taken(scenario, model, 0, edge)
+        check.read(scenario, model.controller.bursts[2], onu, True, False)
+        check.memory(scenario, model, onu, v_thresholds, end_m_taps, 50, recorded)
+        check.memory(scenario, model, onu, v_thresholds, end_m_taps, 75, recorded)
+        check.memory(scenario, model, onu, end_v_thresholds, end_m_taps)
+        check.done(scenario)
+
+    scenario = "second burst with the swap skipped, taps write after the first write-back"
+    late_plan = [(10, onu, 8), (22, onu, 20), (60, onu, 20), (84, FILLER, 20)]
+    model, recorded = cancel_run(late_plan, taps_writes(52, onu), 140, [onu], snapshots=(50, 90))
+    check.edges(scenario, model, [(10, 18, False), (22, 42, True), (60, 80, False)])
+    check.read(scenario, model.controller.bursts[2], onu, False, True)
+    check.memory(scenario, model, onu, end_m_thresholds, end_m_taps, 50, recorded)
+    check.memory(scenario, model, onu, end_m_thresholds, v_taps, 90, recorded)
+    check.memory(scenario, model, onu, end_m_thresholds, end_v_taps)
+    check.done(scenario)
+
+    scenario = "bursts of the ONU with no write"
+    model, _ = cancel_run(skip_plan, [], 130, [onu])
+    check.edges(scenario, model, [(10, 18, False), (22, 42, True), (46, 66, True)])
+    check.memory(scenario, model, onu, end_m_thresholds, end_m_taps)
+    check.done(scenario)
+
+    # Another ONU's entry
+    scenario = "write to another ONU's entry"
+    accesses = [thresholds_write(20, other)] + taps_writes(30, other)
+    model, _ = cancel_run(base, accesses, 80, [onu, other])
+    check.memory(scenario, model, onu, end_m_thresholds, end_m_taps)
+    check.memory(scenario, model, other, cancel_words(other, True)[0], cancel_words(other, True)[1])
+    check.done(scenario)
+
+    # Loss of signal from W(40) with LOS_COUNT 4, then the ONU again
+    dark = [(4 * 18 + 40, 4 * 18 + 140)]
+    loss_plan = [(10, onu, 8), (70, onu, 8), (82, FILLER, 20)]
+    model, _ = cancel_run(loss_plan, [], 130, [onu], los_count=4, dark=dark)
+    first = model.controller.bursts[0]
+    if first.end != "loss":
+        raise SystemExit("check-cancel: the loss-of-signal plan does not end the first burst by loss")
+    load = first.writeback_edge
+    check.edges("loss of signal, no write", model, [(10, 18, False), (70, 78, True)])
+    check.memory("loss of signal, no write", model, onu, end_m_thresholds, end_m_taps)
+    check.done("loss of signal, no write")
+
+    for edge in (20, load - 3, load):
+        scenario = f"burst ended by loss of signal, write taken at {edge} (load {load})"
+        model, recorded = cancel_run(loss_plan, [thresholds_write(edge, onu)], 130, [onu], los_count=4,
+                                     dark=dark, snapshots=(load + 4,))
+        check.edges(scenario, model, [(10, 18, False), (70, 78, False)])
+        check.read(scenario, model.controller.bursts[1], onu, True, False)
+        check.memory(scenario, model, onu, v_thresholds, end_m_taps, load + 4, recorded)
+        check.memory(scenario, model, onu, end_v_thresholds, end_m_taps)
+        check.done(scenario)
+
+    scenario = f"burst ended by loss of signal, taps write after its write-back (load {load})"
+    model, recorded = cancel_run(loss_plan, taps_writes(load + 8, onu), 130, [onu], los_count=4, dark=dark,
+                                 snapshots=(load + 4,))
+    check.edges(scenario, model, [(10, 18, False), (70, 78, False)])
+    check.read(scenario, model.controller.bursts[1], onu, False, True)
+    check.memory(scenario, model, onu, end_m_thresholds, end_m_taps, load + 4, recorded)
+    check.memory(scenario, model, onu, end_m_thresholds, end_v_taps)
+    check.done(scenario)
+
+    # Writes that cancel one memory's write-back, or nothing
+    scenario = "each memory judged on its own, taps write"
+    model, _ = cancel_run(base, taps_writes(20, onu), 80, [onu])
+    check.memory(scenario, model, onu, end_m_thresholds, v_taps)
+    check.done(scenario)
+
+    scenario = "failed write and low-half write cancel nothing"
+    accesses = [thresholds_write(20, onu, strobe=0x7), (22, WINDOW_TAPS + 8 * onu, v_taps & 0xFFFFFFFF),
+                (24, WINDOW_TAPS + 8 * onu + 4, v_taps >> 32, 0x3)]
+    model, _ = cancel_run(base, accesses, 80, [onu])
+    check.memory(scenario, model, onu, end_m_thresholds, end_m_taps)
+    check.done(scenario)
+
+    # Preset read at S' + 4 meeting the ONU's queued write-back
+    forwarding_plan = [(10, onu, 8), (22, other, 20), (46, onu, 20), (70, FILLER, 20)]
+    forwarding_edges = [(10, 18, False), (22, 42, False), (46, 66, False), (70, 90, False)]
+    scenario = "preset read meeting a queued write-back"
+    model, _ = cancel_run(forwarding_plan, [], 120, [onu, other])
+    check.edges(scenario, model, forwarding_edges)
+    check.expect(scenario, "forwarded", model.controller.bursts[2].forwarded, True)
+    check.read(scenario, model.controller.bursts[2], onu, False, False)
+    check.done(scenario)
+
+    scenario = "preset read meeting a write-back whose thresholds part is cancelled"
+    model, _ = cancel_run(forwarding_plan, [thresholds_write(20, onu)], 120, [onu, other])
+    check.read(scenario, model.controller.bursts[2], onu, True, False)
+    check.memory(scenario, model, onu, end_v_thresholds, end_m_taps)
+    check.done(scenario)
+
+    # Later preset read of the ONU
+    scenario = "later preset read of the ONU"
+    later_plan = [(10, onu, 8), (22, other, 20), (50, onu, 8), (62, FILLER, 20)]
+    accesses = [thresholds_write(20, onu)] + taps_writes(30, onu)
+    model, recorded = cancel_run(later_plan, accesses, 110, [onu, other], snapshots=(49,))
+    check.memory(scenario, model, onu, v_thresholds, v_taps, 49, recorded)
+    check.read(scenario, model.controller.bursts[2], onu, True, True)
+    check.memory(scenario, model, onu, end_v_thresholds, end_v_taps)
+    check.done(scenario)
+
+    print(f"check-cancel: {check.scenarios} scenarios, {check.checks} checks passed")
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("cases", nargs="*", default=list(CASES))
     parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
     parser.add_argument("--verbose", action="store_true")
+    parser.add_argument("--check-cancel", action="store_true",
+                        help="check the cancelled write-back over the cases of APB writes to presets "
+                             "in flight, and write no case")
     arguments = parser.parse_args()
 
+    if arguments.check_cancel:
+        check_cancel()
+        return
+
     for name in arguments.cases:
         case = CASES[name]()
         folder = arguments.out / name
diff -ruN a/model/rxdsp_model.py b/model/rxdsp_model.py
--- a/model/rxdsp_model.py	2026-12-25 12:03:47.837454197 +0000
+++ b/model/rxdsp_model.py	2026-12-25 13:28:53.949405642 +0000
@@ -6,6 +6,11 @@
 
 LANES = 20
 ONUS = 256
+PRESET_MEMORIES = ("taps", "thresholds")
+
+# A cancelled part of a write-back is marked as landed long ago, so that it is
+# never written, forwarded or waited for.
+CANCELLED = -(1 << 40)
 
 ADDRESS_ID         = 0x0000
 ADDRESS_STATUS     = 0x0004
@@ -102,6 +107,7 @@
     length: int = None
     writeback_edge: int = None
     end_values: Presets = None
+    cancel: dict = None
 
 
 @dataclass(frozen=True)
@@ -141,6 +147,19 @@
     length: int
     loaded: int
     landed: dict = field(default_factory=dict)
+    cancelled: tuple = ()
+
+
+@dataclass
+class ApbWrite:
+    """Memory write offered by the register file during a run"""
+    tag: str
+    offered: int
+    name: str             # None for the low half of a taps word
+    onu: int
+    value: int
+    failed: bool = False  # completed with PSLVERR
+    taken: int = None
 
 
 # ============================================================================
@@ -229,8 +248,8 @@
 
 
 class Apb:
-    """APB view of the register file and the per-ONU windows, used only while
-    no burst is active or pending"""
+    """APB view of the register file and the per-ONU windows. write and read
+    are used while no burst is active or pending, and offer during a run"""
 
     def __init__(self, registers, memories, controller):
         self.registers = registers
@@ -287,6 +306,22 @@
         else:
             raise ApbError(f"unmapped address {address:#06x}")
 
+    def offer(self, k, address, data, strobe=0xF, tag=""):
+        """Memory write offered at clk_div4 edge k. The low half of a taps
+        word fills the write holding register at once, and the controller
+        takes the others when their memory is free"""
+        data &= 0xFFFFFFFF
+        memory, onu, stride = self.window(address)
+        if memory is None or address & 3:
+            raise ModelCorner(f"only memory windows are written during a run ({address:#06x})")
+        if strobe != 0xF:
+            return ApbWrite(tag, k, memory.name, onu, 0, failed=True)
+        if stride == 8 and not address & 4:
+            self.write_holding = data
+            return ApbWrite(tag, k, None, onu, data)
+        value = data << 32 | self.write_holding if stride == 8 else data
+        return ApbWrite(tag, k, memory.name, onu, value)
+
     def read(self, address):
         registers = self.registers
         if address & 3:
@@ -622,6 +657,11 @@
         self.fe_phase = 0
         self.forwards = 0
         self.edge = 0
+        self.apb_queue = []
+        self.apb_writes = []
+        self.taken = []
+        self.cancel_pending = dict.fromkeys(PRESET_MEMORIES, False)
+        self.cancel_active = dict.fromkeys(PRESET_MEMORIES, False)
 
     def running(self):
         active = self.active
@@ -631,8 +671,10 @@
         latest = self.latest
         return int(latest is not None and latest.start > self.edge)
 
-    def clock_div4(self, k, announcement):
+    def clock_div4(self, k, announcement, offered=()):
         self.load(edge=k)
+        self.apb_writes.extend(offered)
+        self.load(apb_queue=self.apb_queue + list(offered))
         self.handshake(k, announcement)
         self.preset_load(k)
         self.arbitrate(k)
@@ -660,8 +702,10 @@
         late = effective < 5
         start = k + 5 if late else k + effective
         active_onu = self.active.onu if self.active is not None else None
+        # a set active cancel flag keeps the swap
+        stale = any(self.cancel_active.values())
         burst = Burst(len(self.bursts), onu, offset, presented, k, start, self.wait, late,
-                      skip=(onu == active_onu))
+                      skip=(onu == active_onu and not stale))
         self.load(bursts=self.bursts + [burst], latest=burst, ready=0, wait=0)
         if late:
             registers.load(late_start=1)
@@ -710,6 +754,21 @@
         due = list(self.writeback_due)
         starting = latest is not None and k == latest.start
 
+        # writes taken at this edge and the cancel flags
+        hits = {}
+        for name, onu in self.taken:
+            if name in PRESET_MEMORIES:
+                hits.setdefault(onu, set()).add(name)
+        pending_flags = dict(self.cancel_pending)
+        active_flags = dict(self.cancel_active)
+
+        def flags(base, onu):
+            return {name: base[name] or name in hits.get(onu, ()) for name in PRESET_MEMORIES}
+
+        # ending flags of bursts that ended before this edge
+        for _, burst in self.writeback_due:
+            burst.cancel = flags(burst.cancel, burst.onu)
+
         # loss of signal, registered once per burst
         event = self.slicer.los_event
         if self.slicer.los_flag and event is not None and event[0].end is None:
@@ -722,6 +781,7 @@
                                   f"after the next burst's switch")
             burst.end = "loss"
             burst.length = event[1] // 4 + 1
+            burst.cancel = flags(active_flags, burst.onu)
             due.append((k + 3, burst))
 
         # end at the next start
@@ -729,8 +789,19 @@
             if active is not None and active.end is None:
                 active.end = "next"
                 active.length = latest.start - active.start
+                active.cancel = flags(active_flags, active.onu)
                 due.append((k + 3, active))
+            active_flags = flags(active_flags if latest.skip else pending_flags, latest.onu)
             self.load(active=latest)
+        elif active is not None:
+            active_flags = flags(active_flags, active.onu)
+
+        # pending flags
+        if latest is not None and k == latest.accepted + 1:
+            pending_flags = flags(dict.fromkeys(PRESET_MEMORIES, False), latest.onu)
+        elif latest is not None and latest.accepted + 1 < k < latest.start:
+            pending_flags = flags(pending_flags, latest.onu)
+        self.load(cancel_pending=pending_flags, cancel_active=active_flags)
 
         # write-back register
         ready = [entry for entry in due if entry[0] == k]
@@ -752,8 +823,10 @@
                              adapt.end_gain, adapt.end_phase)
         burst.writeback_edge = k
         burst.end_values = values
+        cancelled = tuple(name for name in PRESET_MEMORIES if burst.cancel and burst.cancel[name])
         return WriteBack(burst.onu, values, 1, int(burst.late), int(burst.end == "loss"),
-                         burst.length, k)
+                         burst.length, k, landed=dict.fromkeys(cancelled, CANCELLED),
+                         cancelled=cancelled)
 
     # ------------------------------------------------------------------------
     # Memory arbitration
@@ -790,7 +863,34 @@
             writeback.landed = landed
             if len(landed) == 3:
                 self.load(writeback=None)
-        self.load(landings=landings)
+
+        # APB writes, one at a time in order
+        taken = []
+        queue = []
+        for access in self._next.get("apb_queue", self.apb_queue):
+            if queue or taken:
+                queue.append(access)
+            elif access.failed or access.name is None:
+                continue
+            elif self.apb_memory_busy(k, access.name, claimed):
+                queue.append(access)
+            else:
+                access.taken = k
+                landings.append((k + 1, access.name, access.onu, access.value))
+                taken.append((access.name, access.onu))
+        self.taken = taken
+        self.load(apb_queue=queue, landings=landings)
+
+    def apb_memory_busy(self, k, name, claimed):
+        """Memory held by the preset read or by a queued write-back"""
+        if name in claimed:
+            return True
+        writeback = self.writeback
+        if writeback is not None and writeback.landed.get(name, k + 1) > k:
+            return True
+        if name == "statistics":
+            return k <= self._next.get("statistics_busy", self.statistics_busy)
+        return False
 
     def statistics_word(self, writeback):
         word = self.memories["statistics"].read(writeback.onu)
@@ -887,11 +987,16 @@
                       self.controller, self.framer, self.registers)
         self.probes = []
 
-    def run(self, announcements, words, cycles, lead_in=5):
+    def run(self, announcements, words, cycles, lead_in=5, accesses=()):
         """announcements: (cycle, onu, offset); words: 4 * cycles words of
-        20 samples. Returns one (fr, fe) pair per clk_div4 cycle"""
+        20 samples; accesses: memory writes (edge, address, data, strobe, tag)
+        offered at clk_div4 edges, in order. Returns one (fr, fe) pair per
+        clk_div4 cycle"""
         outputs = []
         queue = list(announcements)
+        offers = {}
+        for edge, address, data, strobe, tag in accesses:
+            offers.setdefault(edge, []).append((address, data, strobe, tag))
         zero = (0,) * LANES
         words = [tuple(int(sample) for sample in word) for word in words]
 
@@ -906,7 +1011,8 @@
             self.framer.clock_rx(t)
             if t % 4 == 0:
                 k = t // 4
-                self.controller.clock_div4(k, self.mac(k, queue))
+                offered = [self.apb.offer(k, *access) for access in offers.get(k, ())]
+                self.controller.clock_div4(k, self.mac(k, queue), offered)
 
             for probe in self.probes:
                 probe(t, self)
