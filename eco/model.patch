diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -282,6 +282,42 @@
     return [frame_of(pairs, DEFAULT_EDGES, 0x3A83126F)]
 
 
+# Frames of known conflict structure for the stall count, each ending in a beat whose two lanes name one cell, so
+# that the bench can offer it after a gap at a chosen edge. They hold one cell, conflict-free pairs of banks 2k
+# and 2k+1 with one beat whose lanes name two cells of bank 2k, two cells of bank 0 in every beat with the rows in
+# turn, and two cells of bank k mod 8 in beat k.
+def stall_count():
+    generator = Generator(13)
+    luma = luma_values(DEFAULT_EDGES)
+    last_cell = (4, 6, 2)
+
+    def lane(cell):
+        return sample_in_cell(generator, cell, luma)
+
+    def cell_at(bank, row):
+        cb, cr = row >> 3, row & 7
+        return ((bank - cb - 3 * cr) % 8, cb, cr)
+
+    one = [(lane((2, 5, 1)), lane((2, 5, 1))) for _ in range(12)]
+
+    single = []
+    for i in range(16):
+        bank = 2 * (i % 4)
+        if i == 6:
+            single.append((lane(cell_at(bank, 9)), lane(cell_at(bank, 50))))
+        else:
+            single.append((lane(cell_in_bank(generator, bank)), lane(cell_in_bank(generator, bank + 1))))
+
+    bank_zero = [(lane(cell_at(0, (2 * i) % 64)), lane(cell_at(0, (2 * i + 1) % 64))) for i in range(16)]
+    rotating = [(lane(cell_at(i % 8, 3 * i % 64)), lane(cell_at(i % 8, (3 * i + 17) % 64))) for i in range(16)]
+
+    frames = []
+    for pairs in (one, single, bank_zero, rotating):
+        closing = one[-1] if pairs is one else (lane(last_cell), lane(last_cell))
+        frames.append(frame_of(pairs[:-1] + [closing], DEFAULT_EDGES, fp32_power_of_two(-12)))
+    return frames
+
+
 CASE_BUILDERS = {
     "workload": workload,
     "random": random_frames,
@@ -295,6 +331,7 @@
     "special": special,
     "meet": meet,
     "negative_ridge": negative_ridge,
+    "stall_count": stall_count,
 }
 
 
diff -ruN a/model/pamlico_model.py b/model/pamlico_model.py
--- a/model/pamlico_model.py
+++ b/model/pamlico_model.py
@@ -8,6 +8,7 @@
 LANE_BITS = 54
 COUNT_LIMIT = (1 << 23) - 1
 RESULT_BEATS = 8 + CELLS
+STALL_LIMIT = (1 << 32) - 1
 
 Frame = namedtuple("Frame", "beats edges ridge")
 Status = namedtuple("Status", "overflow pivot")
@@ -231,3 +232,42 @@
         results.extend(result_beats(detail["coefficients"], detail["table"]))
         statuses.append(detail["status"])
     return results, statuses
+
+
+# stall count at the sample port
+
+def stall_counts(trace, limit=STALL_LIMIT):
+    """Closed frames' STALL_COUNT values from (sample_valid, sample_ready, sample_last, rst) at each clk edge.
+
+    A frame opens at the edge that accepts its first beat and closes at the edge that accepts its sample_last
+    beat. Edges strictly between the two with sample_valid 1 and sample_ready 0 are counted, up to limit. An
+    edge with rst set abandons the frame in progress, whose count is never reported.
+    """
+    counts = []
+    open_frame = False
+    count = 0
+    for valid, ready, last, rst in trace:
+        if rst:
+            open_frame = False
+            count = 0
+        elif valid and ready:
+            if not open_frame:
+                open_frame = True
+                count = 0
+            if last:
+                counts.append(count)
+                open_frame = False
+                count = 0
+        elif open_frame and valid and count < limit:
+            count += 1
+    return counts
+
+
+def stall_register(trace, limit=STALL_LIMIT):
+    """STALL_COUNT after the trace's last edge: the last frame closed since the last rst edge, or 0."""
+    start = 0
+    for n, (_, _, _, rst) in enumerate(trace):
+        if rst:
+            start = n + 1
+    counts = stall_counts(trace[start:], limit)
+    return counts[-1] if counts else 0
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -200,5 +200,65 @@
 check("no pivot on a smooth frame", detail["status"], model.Status(0, 0))
 check("solve agrees with float64 within 1e-3", float(numpy.max(numpy.abs(coefficients - solution))) < 1e-3, True)
 
+# stall count from a port trace of (sample_valid, sample_ready, sample_last, rst) per clk edge
+
+BEAT = (1, 1, 0, 0)
+LAST = (1, 1, 1, 0)
+STALL = (1, 0, 0, 0)
+GAP = (0, 1, 0, 0)
+IDLE = (0, 0, 0, 0)
+RESET = (0, 0, 0, 1)
+WAITING = (1, 0, 1, 0)
+
+check("stall: one-cell frame at full rate", model.stall_counts([BEAT] * 7 + [LAST]), [0])
+check("stall: one-beat frame", model.stall_counts([IDLE, LAST, IDLE]), [0])
+check("stall: held beats counted", model.stall_counts([BEAT, BEAT, STALL, STALL, BEAT, STALL, LAST]), [3])
+check("stall: gaps with ready low not counted", model.stall_counts([BEAT, STALL, IDLE, IDLE, STALL, BEAT, GAP, LAST]), [2])
+check("stall: waiting before the first beat and after the last not counted",
+      model.stall_counts([WAITING] * 70 + [BEAT, STALL, LAST] + [WAITING] * 600), [1])
+check("stall: each frame from zero", model.stall_counts([BEAT, STALL, STALL, LAST, WAITING, WAITING, BEAT, STALL, LAST]),
+      [2, 1])
+check("stall: rst in mid-frame abandons the count",
+      model.stall_counts([BEAT, STALL, LAST, BEAT, STALL, STALL, STALL, RESET, RESET] + [WAITING] * 64 + [BEAT, STALL, LAST]),
+      [1, 1])
+check("stall: register cleared by rst", model.stall_register([BEAT, STALL, STALL, LAST, BEAT, STALL, RESET, IDLE]), 0)
+check("stall: register holds the last closed frame", model.stall_register([BEAT, STALL, LAST, RESET, BEAT, STALL, STALL, LAST,
+                                                                           BEAT, STALL]), 2)
+check("stall: saturation", model.stall_counts([BEAT] + [STALL] * 9 + [LAST, BEAT, STALL, LAST], limit=5), [5, 1])
+check("stall: saturated count copied", model.stall_register([BEAT] + [STALL] * 6 + [LAST], limit=5), 5)
+check("stall: 32-bit limit", model.STALL_LIMIT, 0xFFFFFFFF)
+
+# edges from the first beat to the sample_last beat are beats - 1, plus stalls, plus gaps
+generator = random.Random(13)
+identity_misses = 0
+frames_seen = 0
+for _ in range(200):
+    trace = [(generator.random() < 0.7, generator.random() < 0.6, generator.random() < 0.05, generator.random() < 0.002)
+             for _ in range(400)]
+    counts = model.stall_counts(trace)
+    spans = []
+    first = None
+    beats = gaps = 0
+    for n, (valid, ready, last, rst) in enumerate(trace):
+        if rst:
+            first = None
+        elif valid and ready:
+            if first is None:
+                first, beats, gaps = n, 0, 0
+            beats += 1
+            if last:
+                spans.append((n - first, beats, gaps))
+                first = None
+        elif first is not None and not valid:
+            gaps += 1
+    frames_seen += len(spans)
+    if len(spans) != len(counts):
+        identity_misses += 1
+        continue
+    for (span, beats, gaps), count in zip(spans, counts):
+        if span != beats - 1 + count + gaps:
+            identity_misses += 1
+check(f"stall: cycle identity over {frames_seen} random frames", identity_misses, 0)
+
 print(f"model self check: {checks} checks, {len(failures)} failed")
 sys.exit(1 if failures else 0)
