diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-25 16:02:23.383665349 +0000
+++ b/model/README.rst	2026-12-25 16:03:53.567015889 +0000
@@ -80,8 +80,21 @@
                            two channels for the solver to take both
 weight_apply       450     a burst starting more than this after a solved
                            channel's last beat uses the new weights
+hold_decision      174     cycles from a channel's last beat to the cycle that
+                           decides its broadcast under CTRL.HOLD
 ================== ======= =====================================================
 
+CTRL.HOLD (release 1.3, interface specification, section 2.1) is bit 2 of a
+CTRL write, at four lanes only; at two lanes the bit is ignored. The model
+keeps HOLD's changes with the times of their writes and drops a broadcast
+if HOLD was 1 at any time from the first beat of the channel's integration
+to its decision cycle. A dropped broadcast changes no weight and counts no
+WEIGHT_SAT, and a failed solve still counts SOLVE_FAIL. Each entry of
+``broadcasts`` in the result is (arrival, channel, last beat, integration
+start, delivered, taken), where taken means that the weights were written.
+The case generator keeps every HOLD change, over the whole span in which
+its write may take effect, at least 40 cycles from these deciding cycles.
+
 The other parameters select the alternative readings that the case
 generator checks its cases against (vsetin-rfi testbench cases, section 3).
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 16:02:23.383842200 +0000
+++ b/model/gen_cases.py	2026-12-25 16:03:17.022192518 +0000
@@ -31,6 +31,9 @@
 MODE1_DELAY = 20
 MODE1_LATEST = 100
 STRETCH = 300
+# Least distance in cycles between a CTRL.HOLD change, anywhere in the span
+# in which its write may take effect, and a cycle that decides a broadcast
+HOLD_MARGIN = 40
 
 
 # ----------------------------------------------------------------------------
@@ -206,6 +209,32 @@
                 f"cycles after a solve")
 
 
+def check_hold_margins(case, result):
+    # A write that changes CTRL.HOLD takes effect somewhere between its
+    # start and its completion: a mode 1 write from its beat to MODE1_LATEST
+    # cycles after it, a mode 0 write in the gap before its beat, which the
+    # testbench lengthens. No cycle that decides a broadcast (its
+    # integration's first beat and its decision cycle) may fall in that span.
+    beats, _ = case.timeline()
+    hold = 0
+    points = []
+    for _, _, end, start, _, _ in result.broadcasts:
+        points += [start, end + Params().hold_decision]
+    for beat, mode, addr, data in case.writes:
+        if addr != ADDR["CTRL"] or (data & rfi_model.CTRL_BITS & rfi_model.CTRL_HOLD) == hold:
+            continue
+        hold = data & rfi_model.CTRL_BITS & rfi_model.CTRL_HOLD
+        if mode == 1:
+            first, last = beats[beat].time, beats[beat].time + MODE1_LATEST
+        else:
+            first = beats[beat - 1].time if beat > 0 else 0
+            last = beats[beat].time + STRETCH
+        for point in points:
+            assert not first - HOLD_MARGIN < point < last + HOLD_MARGIN, (
+                f"{case.name}: the HOLD write at beat {beat} may take effect "
+                f"{point - last} to {point - first} cycles before a hold decision")
+
+
 def observable(result):
     return result.outputs, result.final_registers(), result.weights
 
@@ -234,8 +263,14 @@
 
 
 def check_expect(case, result):
+    dropped = sum(not delivered for *_, delivered, _ in result.broadcasts)
+    if "dropped" in case.expect:
+        assert dropped == case.expect["dropped"], (
+            f"{case.name}: {dropped} broadcasts dropped, expected {case.expect['dropped']}")
     values = result.final_values()
     for key, value in case.expect.items():
+        if key == "dropped":
+            continue
         assert values[key] == value, f"{case.name}: {key} = {values[key]}, expected {value}"
 
 
@@ -515,8 +550,46 @@
     return case
 
 
+def case_hold():
+    # Decision cycle of channel c's broadcast, counted from the frame's
+    # first beat, at one beat every INTERVAL cycles
+    def decision(channel):
+        return (SAMPLES * channel + SAMPLES - 1) * INTERVAL + rfi_model.HOLD_DECISION
+
+    def beat_after(time):
+        # Index, in the frame, of the first regular beat at or after a time
+        return -(-time // INTERVAL)
+
+    held_from, held_to = 20, 50
+    case = Case("hold", 606, "Weight hold",
+                f"CTRL.HOLD set by a write after channel {held_from - 1}'s broadcast was "
+                f"decided and cleared after channel {held_to - 1}'s, in one integration. "
+                f"Channels 0 to {held_from - 1} are updated and every later one keeps "
+                "its weights, channel 63 too, whose broadcast is decided after the clear "
+                "and after the next integration began. That integration starts after "
+                "the clear, and its first channels are updated.",
+                "interface 2.1")
+    scenes = [Scene(case.rng, interferers=1 + channel % 2) for channel in range(CHANNELS)]
+    first = len(case.lines)
+    set_beat = first + beat_after(decision(held_from - 1) + 2 * HOLD_MARGIN)
+    clear_beat = first + beat_after(decision(held_to - 1) + 2 * HOLD_MARGIN)
+    for channel in range(CHANNELS):
+        case.send(scenes[channel].draw(case.rng), first_gap=START if channel == 0 else None)
+    for channel in range(4):
+        case.send(scenes[channel].draw(case.rng))
+    case.writes.append((set_beat, 1, ADDR["CTRL"], 5))
+    case.writes.append((clear_beat, 1, ADDR["CTRL"], 1))
+    case.writes.sort(key=lambda write: write[0])
+    case.expect = {"INTEGRATIONS": 1, "SOLVE_MISS": 0, "SOLVE_FAIL": 0, "STATUS": 0,
+                   "dropped": CHANNELS - held_from}
+    return case
+
+
 CASES = [case_workload, case_int2, case_overrun, case_singular, case_restart,
-         case_toggle]
+         case_toggle, case_hold]
+
+# Cases of features that only the four-lane block has
+FOUR_LANES_ONLY = (case_hold,)
 
 
 # ----------------------------------------------------------------------------
@@ -577,9 +650,12 @@
         "int_frames": int_frames,
         "integrated_beats": result.integrated,
         "solves": len(result.accepts),
-        "weight_updates": sum(taken for _, _, taken in result.broadcasts),
+        "weight_updates": sum(broadcast[-1] for broadcast in result.broadcasts),
         "apb_writes": len(case.writes),
     }
+    dropped = sum(not delivered for *_, delivered, _ in result.broadcasts)
+    if dropped:
+        meta["broadcasts_dropped"] = dropped
     for name, value in result.final_values().items():
         meta[name.lower()] = value
     meta.update(figures(case, result))
@@ -646,6 +722,16 @@
 """
 
 
+HOLD_NOTE = """\
+The hold case belongs to release 1.3 (the weight hold ECO, interface
+specification, section 2.1) and exists at four lanes only. Its files were
+made by ``model/gen_cases.py`` and ``model/rfi_model.py`` as
+``eco/02_model_weight_hold.patch`` leaves them, with the command
+``python3 model/gen_cases.py --out tests/cases``, which also gives every
+other file here unchanged (``--case hold`` makes the hold files alone).
+"""
+
+
 def case_folder():
     return "tests/cases" if LANES == 4 else f"tests/cases/lanes{LANES}"
 
@@ -665,7 +751,8 @@
     command = f"``python3 {generator_command()} --out {case_folder()}``"
     if LANES == 4:
         command = (f"The command\n{command} regenerates all of them\n"
-                   "identically, because every random source has a fixed seed.")
+                   "identically, because every random source has a fixed seed.\n\n"
+                   + HOLD_NOTE)
     else:
         command = (f"The command\n{command}\nregenerates all of them identically, because "
                    "every random source has a\nfixed seed.")
@@ -785,6 +872,7 @@
     case = factory()
     result = case.run()
     check_margins(case, result)
+    check_hold_margins(case, result)
     check_expect(case, result)
     check_variants(case, result)
     return case, result
@@ -846,6 +934,8 @@
     set_lanes(args.lanes)
 
     factories = [f for f in CASES if not args.case or f.__name__[5:] in args.case]
+    if args.lanes != 4:
+        factories = [f for f in factories if f not in FOUR_LANES_ONLY]
     os.makedirs(args.out, exist_ok=True)
     if args.jobs > 1 and len(factories) > 1:
         import multiprocessing
diff -ruN a/model/rfi_model.py b/model/rfi_model.py
--- a/model/rfi_model.py	2026-12-25 16:02:23.383894157 +0000
+++ b/model/rfi_model.py	2026-12-25 16:02:56.441695439 +0000
@@ -35,6 +35,9 @@
     SAMPLE_INTERVAL = 4 * ((4 + lanes - 1) // lanes)
     BURST_CYCLES = SAMPLES * SAMPLE_INTERVAL
     START_GAP_MIN = 12 + SAMPLE_INTERVAL
+    # CTRL.HOLD exists at four lanes only (interface specification, 2.1)
+    global CTRL_BITS
+    CTRL_BITS = 0x7 if lanes == 4 else 0x3
 
 
 set_lanes(4)
@@ -68,6 +71,11 @@
 COUNTERS = ("SOLVE_FAIL", "SOLVE_MISS", "WEIGHT_SAT", "OUT_SAT", "INTEGRATIONS")
 CTRL_ENABLE = 1
 CTRL_BYPASS = 2
+CTRL_HOLD = 4
+# A broadcast's decision cycle begins this many cycles after the edge that
+# samples the channel's last beat of the integration (interface
+# specification, section 2.1)
+HOLD_DECISION = 174
 
 PAIRS = [(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]
 
@@ -103,6 +111,9 @@
     # The solver takes DIAG_LOAD from an integration that started while it
     # was busy, instead of from the channel's own integration
     diag_from_next: bool = False
+    # Cycles from a channel's last beat to the cycle that decides whether
+    # its broadcast is delivered or dropped under CTRL.HOLD
+    hold_decision: int = HOLD_DECISION
 
 
 @dataclass
@@ -289,6 +300,9 @@
     def __init__(self, params=None):
         self.params = params or Params()
         self.ctrl = 0
+        # CTRL.HOLD as (time, value) changes, a change applying from its time
+        self.hold_changes = [(-1, 0)]
+        self.integration_start = None
         self.int_frames_reg = 1
         self.diag_reg = 0
         self.start_gap_reg = START_GAP_RESET
@@ -330,7 +344,11 @@
         addr, data = write.addr, write.data & 0xFFFFFFFF
         if addr == ADDR["CTRL"]:
             was_enabled = self.ctrl & CTRL_ENABLE
-            self.ctrl = data & 3
+            self.ctrl = data & CTRL_BITS
+            hold = 1 if self.ctrl & CTRL_HOLD else 0
+            if hold != self.hold_changes[-1][1]:
+                assert write.time >= self.hold_changes[-1][0]
+                self.hold_changes.append((write.time, hold))
             if not was_enabled and self.ctrl & CTRL_ENABLE:
                 self.state = "armed"
                 self.enable_time = write.time
@@ -359,27 +377,52 @@
             self.solver_idle_at = time + self.params.solver_window
             self.pending.append((time + self.params.solver_window, channel, time,
                                  self.refcov_store[channel],
-                                 self.cross_store[channel], self.diag))
+                                 self.cross_store[channel], self.diag,
+                                 self.integration_start))
             self.result.accepts.append((time, channel))
             return True
         self.count("SOLVE_MISS")
         return False
 
+    def held(self, first, last):
+        # CTRL.HOLD was 1 in some cycle from first to last
+        for index, (time, value) in enumerate(self.hold_changes):
+            following = self.hold_changes[index + 1][0] if index + 1 < len(self.hold_changes) \
+                else float("inf")
+            if value and time <= last and following > first:
+                return True
+        return False
+
+    def hold_points(self):
+        # Cycles at which a broadcast's hold condition is decided: the first
+        # beat of its integration and its decision cycle
+        points = []
+        for _, channel, end, start, delivered, taken in self.result.broadcasts:
+            points += [start, end + self.params.hold_decision]
+        return points
+
     def deliver(self, until):
-        while self.pending and self.pending[0][0] <= until:
-            arrival, channel, end, refcov, cross, diag = self.pending.pop(0)
+        # A broadcast is judged once its decision cycle has passed, so the
+        # writes up to it must be known: deliver() is called with the time
+        # of the next beat, and the writes before that beat are applied
+        while self.pending and max(self.pending[0][0],
+                                   self.pending[0][2] + self.params.hold_decision) <= until:
+            arrival, channel, end, refcov, cross, diag, start = self.pending.pop(0)
             if self.params.diag_from_next:
-                for start, value in self.diag_history:
-                    if end < start <= arrival:
+                for began, value in self.diag_history:
+                    if end < began <= arrival:
                         diag = value
             weights, saturated, ok = solve_channel(refcov, cross, diag)
             if not ok:
                 self.count("SOLVE_FAIL")
-            taken = self.cross_final[channel]
+            # A broadcast is dropped whole if HOLD was set in any cycle from
+            # its integration's first beat to its decision cycle
+            delivered = not self.held(start, end + self.params.hold_decision)
+            taken = self.cross_final[channel] and delivered
             if taken:
                 self.history[channel].append((end, weights))
                 self.count("WEIGHT_SAT", saturated)
-            self.result.broadcasts.append((arrival, channel, taken))
+            self.result.broadcasts.append((arrival, channel, end, start, delivered, taken))
 
     def weights_at(self, channel, start):
         current = ZERO_WEIGHTS
@@ -419,6 +462,7 @@
             return
 
         if self.integration_pending:
+            self.integration_start = time
             self.int_frames = max(1, self.int_frames_reg)
             self.diag = self.diag_reg
             self.diag_history.append((time, self.diag))
diff -ruN a/model/test_rfi_model.py b/model/test_rfi_model.py
--- a/model/test_rfi_model.py	2026-12-25 16:02:23.384095714 +0000
+++ b/model/test_rfi_model.py	2026-12-25 16:03:21.365370868 +0000
@@ -60,7 +60,32 @@
     result = model.run(stream(gaps, beat_data((10, 3), (7, -2))),
                        ENABLE + [Write(0, ADDR["DIAG_LOAD"], 0x3F800000)])
     assert result.counters["SOLVE_MISS"] == 1
-    assert [channel for _, channel, taken in result.broadcasts if taken] == [0, 2]
+    assert [broadcast[1] for broadcast in result.broadcasts if broadcast[-1]] == [0, 2]
+
+
+def test_hold_drops_broadcasts():
+    # Channels 0 and 1 end while HOLD is set, and a restart after the clear
+    # begins an integration whose channel 0 is updated. A dropped broadcast
+    # still counts its failed solve, and no saturated weight.
+    gaps = [20] + [3] * 127 + [200] + [3] * 63
+    zero_refs = model.pack_input([(5, 5)] * 16, [(0, 0)] * 4)
+    beats = stream(gaps, beat_data((10, 3), (7, -2)))
+    for index in range(64, 128):
+        beats[index] = Beat(beats[index].time, zero_refs)
+    writes = [Write(0, ADDR["CTRL"], 5), Write(700, ADDR["CTRL"], 1)]
+    result = model.run(beats, writes)
+    assert [(b[1], b[-1]) for b in result.broadcasts] == [(0, False), (1, False), (0, True)]
+    assert result.counters["SOLVE_FAIL"] == 1
+    # The same clear after the restart drops channel 0 again
+    writes = [Write(0, ADDR["CTRL"], 5), Write(900, ADDR["CTRL"], 1)]
+    result = model.run(beats, writes)
+    assert [b[-1] for b in result.broadcasts] == [False, False, False]
+    assert result.weights == model.RfiModel().finish().weights
+    # A clear after channel 1's last beat but before its decision cycle
+    # still drops it
+    writes = [Write(0, ADDR["CTRL"], 5), Write(beats[127].time + 100, ADDR["CTRL"], 1)]
+    result = model.run(beats, writes)
+    assert [b[-1] for b in result.broadcasts] == [False, False, True]
 
 
 def test_interval_and_overrun():
