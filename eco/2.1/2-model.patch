Release 2.1, model and vectors: the reference model gives each error result
its cause, 01 for a reserved length and 10 for a group that no slot serves,
with self-test segments of both causes. The vector generator gains the
directed run error_cause, whose cases also close the reserved run.

--- a/model/sbe_model.py
+++ b/model/sbe_model.py
@@ -43,6 +43,10 @@
 # Exact products from here on round past the largest finite BF16
 SATURATION_BOUND = (1 << 128) - (1 << 119)
 
+# Cause of an error result, in bits [1:0] of each of its beats from release 2.1
+ERROR_RESERVED_LENGTH = 0b01
+ERROR_NO_SLOT = 0b10
+
 
 class StimulusError(Exception):
     pass
@@ -124,6 +128,11 @@
     return [scale_bf16(pooled[c], int(scale_bits[c])) for c in range(CHANNELS)]
 
 
+def error_chunks(cause):
+    """The eight beats of an error result: the cause in bits [1:0], and 0 above."""
+    return [cause] * 8
+
+
 def result_chunks(channels):
     chunks = []
     for chunk in range(8):
@@ -255,6 +264,7 @@
         self.seq = seq
         self.rows = []
         self.error = False
+        self.cause = 0
         self.channels = None
         self.chunks = None
         self.klass = None
@@ -382,6 +392,7 @@
         self.by_id[segment_id] = segment
         if length > MAX_ROWS or not self.serving_slots(group):
             segment.error = True
+            segment.cause = ERROR_RESERVED_LENGTH if length > MAX_ROWS else ERROR_NO_SLOT
             segment.channels = [0] * CHANNELS
         else:
             segment.klass = self.length_class(group, length)
@@ -430,7 +441,9 @@
                                         "at segment %04x" % (segment.group, segment.segment_id))
             segment.channels = segment_result(segment.rows, first.weights, first.scales)
             self.make_dispatchable(segment)
-        segment.chunks = result_chunks(segment.channels)
+            segment.chunks = result_chunks(segment.channels)
+        else:
+            segment.chunks = error_chunks(segment.cause)
 
     def note_store_full(self):
         """The stream may wait for space: batches are timing dependent from here."""
@@ -526,6 +539,37 @@
     (1, 0xFF7F8000, 0),
 ]
 
+# Segments fed to an engine in which only slot 0 of tile 0 serves group 1:
+# length, group, cause of the error result or 0 for none, case
+ERROR_TESTS = [
+    (0, 2, ERROR_NO_SLOT, "length 0, no slot"),
+    (16, 2, ERROR_NO_SLOT, "length 16, no slot"),
+    (17, 2, ERROR_RESERVED_LENGTH, "reserved length, no slot"),
+    (31, 1, ERROR_RESERVED_LENGTH, "reserved length, served group"),
+    (5, 1, 0, "served group"),
+]
+
+
+def error_test():
+    failures = 0
+    engine = Engine()
+    zeros = np.zeros((ROW_BYTES, CHANNELS), dtype=np.int64)
+    for beat in ([header_load(PACKET_WEIGHTS, 0, 0, 1)] + weight_beats(zeros)
+                 + [header_load(PACKET_SCALES, 0, 0, 1)] + scale_beats([0] * CHANNELS)):
+        engine.feed(beat)
+    for segment_id, (length, group, cause, name) in enumerate(ERROR_TESTS):
+        header = header_segment(segment_id, length, group)
+        engine.feed(header)
+        for _ in range(payload_beats(header)):
+            engine.feed(0)
+        segment = engine.by_id[segment_id]
+        expected = error_chunks(cause) if cause else result_chunks([BF16_POSITIVE_ZERO] * CHANNELS)
+        if segment.error != bool(cause) or segment.chunks != expected:
+            failures += 1
+            print("FAIL %-36s expected cause %d got error %d chunk 0 %032x"
+                  % (name, cause, segment.error, (segment.chunks or [0])[0]))
+    return failures
+
 
 def self_test(cases=SELF_TESTS):
     failures = 0
@@ -539,6 +583,7 @@
         if against_bound(pooled, scale) != relation:
             failures += 1
             print("FAIL bound of pooled %d scale %08x expected %d" % (pooled, scale, relation))
+    failures += error_test()
 
     # rectification and pooling
     weights = np.zeros((64, 64), dtype=np.int64)
@@ -584,7 +629,8 @@
             print("FAIL random case pooled %d scale %08x" % (pooled, scale))
             break
 
-    print("self-test: %d cases, %d failures" % (len(cases) + len(BOUND_TESTS) + 4 + 4000, failures))
+    print("self-test: %d cases, %d failures"
+          % (len(cases) + len(BOUND_TESTS) + len(ERROR_TESTS) + 4 + 4000, failures))
     return failures
 
 
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -62,6 +62,7 @@
     ("random", 2),
     ("random", 3),
     ("saturation", None),
+    ("error_cause", None),
 ]
 
 
@@ -1129,6 +1130,59 @@
     run.segment(1, 31)
     run.flush(header_noise=run.noise([0xF]))
 
+    # Sign-off takes at most twelve runs of the bench, so the error cause
+    # cases also close this one
+    error_cause_cases(run)
+
+
+# ---------------------------------------------------------------- error causes
+# Each case takes its segment identifiers from a block of its own, so that
+# a failing beat can be told by its segment: first identifier, whether a
+# slot serves the group, and a length for each round
+CAUSE_CASES = (
+    (0xC000, False, (0, 16, 5)),        # valid length, no slot
+    (0xC100, False, (17, 31, 24)),      # reserved length, no slot
+    (0xC200, True, (31, 17, 20)),       # reserved length, served group
+)
+
+CAUSE_SERVED_GROUP = 0
+CAUSE_FREE_GROUP = 3
+
+
+def error_cause_cases(run):
+    """Error results of both causes, queued together while results are
+    held back, beside results of the served group."""
+    if not run.engine.serving_slots(CAUSE_SERVED_GROUP):
+        run.load_group(CAUSE_SERVED_GROUP, PAIRED_PLACES[CAUSE_SERVED_GROUP])
+
+    # A weight load of another group leaves a slot that served the free
+    # group serving nothing
+    for tile, slot in run.engine.serving_slots(CAUSE_FREE_GROUP):
+        run.load_weights(tile, slot, CAUSE_SERVED_GROUP, run.random_weights())
+    if run.engine.serving_slots(CAUSE_FREE_GROUP):
+        raise sbe.StimulusError("%s: group %d is still served" % (run.name, CAUSE_FREE_GROUP))
+
+    # Rounds of one segment of each case fill the error queue of four with
+    # both causes, behind a hold of the result port
+    run.ready_hold(400)
+    next_ids = [first for first, _, _ in CAUSE_CASES]
+    for round_index in range(3):
+        for case, (_, served, lengths) in enumerate(CAUSE_CASES):
+            group = CAUSE_SERVED_GROUP if served else CAUSE_FREE_GROUP
+            while next_ids[case] in run.engine.by_id:
+                next_ids[case] += 1
+            run.segment(group, lengths[round_index], segment_id=next_ids[case])
+            next_ids[case] += 1
+        run.segment(CAUSE_SERVED_GROUP, run.random.randrange(1, 17))
+    run.flush()
+    run.drain()
+
+
+def build_error_cause(run):
+    start(run)
+    run.timing_check = False
+    error_cause_cases(run)
+
 
 def build_backpressure(run):
     start(run)
@@ -1344,6 +1398,7 @@
     "reset": build_reset,
     "random": build_random,
     "saturation": build_saturation,
+    "error_cause": build_error_cause,
 }
 
 
