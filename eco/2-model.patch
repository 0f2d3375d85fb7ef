Release 1.1, model and vectors: the reference model saturates a finite
product at the bound 2^128 - 2^119 to the largest finite BF16, 0x7F7F, as the
RTL does, with self-test rows below, on and above the bound. The vector
generator gains the directed run saturation, whose cases also close the
flush run.

--- a/model/sbe_model.py
+++ b/model/sbe_model.py
@@ -35,10 +35,14 @@
 
 BF16_POSITIVE_ZERO = 0x0000
 BF16_POSITIVE_INF = 0x7F80
+BF16_LARGEST_FINITE = 0x7F7F
 BF16_CANONICAL_NAN = 0x7FC0
 
 MASK128 = (1 << 128) - 1
 
+# Exact products from here on round past the largest finite BF16
+SATURATION_BOUND = (1 << 128) - (1 << 119)
+
 
 class StimulusError(Exception):
     pass
@@ -49,7 +53,9 @@
 # ============================================================================
 
 def scale_bf16(pooled, scale_bits):
-    """BF16 of |scale| x pooled with one rounding to nearest even."""
+    """BF16 of |scale| x pooled with one rounding to nearest even. From
+    release 1.1 a finite product that rounds past the largest finite value
+    gives that value, and only an infinite scale gives +Inf."""
     if pooled < 0 or pooled >= (1 << 25):
         raise ValueError("pooled sum outside 25 bits: %d" % pooled)
     exponent = (scale_bits >> 23) & 0xFF
@@ -85,12 +91,23 @@
 
     biased = shift + power + 7 + 127
     if biased >= 0xFF:
-        return BF16_POSITIVE_INF
+        return BF16_LARGEST_FINITE
     if biased <= 0:
         raise ValueError("subnormal result, impossible for a normal scale")
     return (biased << 7) | (kept & 0x7F)
 
 
+def against_bound(pooled, scale_bits):
+    """-1, 0 or 1 as the exact |scale| x pooled of a normal scale lies
+    below, on or above the saturation bound."""
+    exponent = (scale_bits >> 23) & 0xFF
+    if exponent in (0, 0xFF):
+        raise ValueError("scale %08x is not normal" % scale_bits)
+    product = pooled * ((1 << 23) | (scale_bits & 0x7FFFFF))
+    bound = 511 << (269 - exponent)
+    return (product > bound) - (product < bound)
+
+
 def pooled_sums(rows, weights, scale_bits):
     """Sign-corrected, rectified sum over rows of x.W for every channel."""
     if len(rows) == 0:
@@ -440,7 +457,7 @@
         kept += 1
     exponent = (kept >> 7) - 1023 + 127
     if exponent >= 0xFF:
-        return BF16_POSITIVE_INF
+        return BF16_LARGEST_FINITE
     return (exponent << 7) | (kept & 0x7F)
 
 
@@ -460,9 +477,22 @@
     (1, 0x3F808001, 0x3F81, "sticky bit above half"),
     (1, 0x00800000, 0x0080, "smallest normal result"),
     (1, 0x7F7F7FFF, 0x7F7F, "largest finite"),
-    (1, 0x7F7F8000, 0x7F80, "tie at the top overflows"),
-    (2, 0x7F000000, 0x7F80, "overflow to infinity"),
-    ((1 << 25) - 1, 0x7F7FFFFF, 0x7F80, "largest sum, largest scale"),
+    (1, 0x7F7E8000, 0x7F7E, "tie below the top rounds to even"),
+    (1, 0x7F7E8001, 0x7F7F, "rounds up to the largest finite"),
+    (255, 0x7B800000, 0x7F7F, "largest finite exactly"),
+    (1, 0x7F7F8000, 0x7F7F, "tie at the top saturates"),
+    (1, 0x7F7F8001, 0x7F7F, "above the tie at the top saturates"),
+    (511, 0x7AFFFFFF, 0x7F7F, "just below the saturation bound"),
+    (511, 0x7B000000, 0x7F7F, "on the saturation bound"),
+    (512, 0x7B000000, 0x7F7F, "2^128 saturates"),
+    (7, 0x7E120000, 0x7F7F, "on the bound, sum 7"),
+    (3, 0x7EAA5555, 0x7F7F, "sum 3, nearest below the bound"),
+    (3, 0x7EAA5556, 0x7F7F, "sum 3, nearest above the bound"),
+    (1 << 24, 0x737F7FFF, 0x7F7F, "largest pooled sum below the bound"),
+    (1 << 24, 0x737F8000, 0x7F7F, "largest pooled sum on the bound"),
+    (2, 0x7F000000, 0x7F7F, "overflow saturates"),
+    ((1 << 25) - 1, 0x7F7FFFFF, 0x7F7F, "largest sum, largest scale"),
+    (1, 0xFF7F8000, 0x7F7F, "negative scale on the bound"),
     ((1 << 25) - 1, float_bits(1.0), 0x4C00, "largest sum rounds up"),
     (5, 0xBF800000, 0x40A0, "negative scale takes its magnitude"),
     (0, float_bits(3.0), 0x0000, "zero sum"),
@@ -479,6 +509,23 @@
     (7, 0xFFFFFFFF, 0x7FC0, "negative NaN scale"),
 ]
 
+# Rows of the table above that must lie below (-1), on (0) or above (1)
+# the saturation bound, so that they test what their names say
+BOUND_TESTS = [
+    (1, 0x7F7F7FFF, -1),
+    (255, 0x7B800000, -1),
+    (1, 0x7F7F8000, 0),
+    (1, 0x7F7F8001, 1),
+    (511, 0x7AFFFFFF, -1),
+    (511, 0x7B000000, 0),
+    (7, 0x7E120000, 0),
+    (3, 0x7EAA5555, -1),
+    (3, 0x7EAA5556, 1),
+    (1 << 24, 0x737F7FFF, -1),
+    (1 << 24, 0x737F8000, 0),
+    (1, 0xFF7F8000, 0),
+]
+
 
 def self_test(cases=SELF_TESTS):
     failures = 0
@@ -488,6 +535,10 @@
             failures += 1
             print("FAIL %-36s pooled %8d scale %08x expected %04x got %04x"
                   % (name, pooled, scale, expected, got))
+    for pooled, scale, relation in BOUND_TESTS:
+        if against_bound(pooled, scale) != relation:
+            failures += 1
+            print("FAIL bound of pooled %d scale %08x expected %d" % (pooled, scale, relation))
 
     # rectification and pooling
     weights = np.zeros((64, 64), dtype=np.int64)
@@ -533,7 +584,7 @@
             print("FAIL random case pooled %d scale %08x" % (pooled, scale))
             break
 
-    print("self-test: %d cases, %d failures" % (len(cases) + 4 + 4000, failures))
+    print("self-test: %d cases, %d failures" % (len(cases) + len(BOUND_TESTS) + 4 + 4000, failures))
     return failures
 
 
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -61,6 +61,7 @@
     ("reset", None),
     ("random", 2),
     ("random", 3),
+    ("saturation", None),
 ]
 
 
@@ -630,6 +631,10 @@
     rounding_cases(run, 1)
     power_cases(run, 3)
 
+    # Sign-off takes at most twelve runs of the bench, so the saturation
+    # cases also close this one
+    saturation_cases(run)
+
 
 # Pooled sums that put the product exactly on, just below and just above a
 # rounding boundary, which random data almost never does.
@@ -682,14 +687,14 @@
 ROW_B = [-128] * 64
 
 # Row-A sums and scales that put one-row results at exponents 253 and 254,
-# on the largest finite value and rounding up into +Inf
+# on the largest finite value and rounding up past it, which saturates
 EDGE_CHANNELS = (
     (16, 0x3F800000),       # 16 under a scale of 1
     (255, 0x7B800000),      # 255 x 2^120, largest finite
-    (511, 0x7B000000),      # rounds up into +Inf
+    (511, 0x7B000000),      # on the saturation bound
     (511, 0x7A800000),      # rounds up to 2^127
     (1, 0x7F7F7FFF),        # largest finite
-    (1, 0x7F7F8000),        # tie at the top, +Inf
+    (1, 0x7F7F8000),        # tie at the top, saturates
     (3, 0x7E000000),        # 1.5 x 2^126
     (1, 0x7F000000),        # 2^127
     (1, 0x7E800000),        # 2^126
@@ -767,6 +772,133 @@
     run.flush()
 
 
+# ---------------------------------------------------------------- saturation bound
+# Channels of the saturation run. ("A", sum, scale) takes the sum from row A
+# and gives row B a result of 0 after rectification: a sum of 1 to 127 with
+# a positive scale rests on weight 0 alone, -1 to -128 does so with a
+# negative scale, and larger sums use column_for_sum. ("B", scale) is a
+# column of -128, which pools 2^20 from each row B.
+BOUND_CHANNELS = (
+    ("A", 1, 0x7F7F7FFF),       # just below the bound
+    ("A", 1, 0x7F7F8000),       # on the bound, tie at the top
+    ("A", 511, 0x7AFFFFFF),     # just below
+    ("A", 511, 0x7B000000),     # on the bound
+    ("A", 7, 0x7E120000),       # on the bound, 7 x 73 x 2^119
+    ("A", 73, 0x7C600000),      # on the bound, 73 x 7 x 2^119
+    ("A", 3, 0x7EAA5555),       # nearest below for a sum of 3
+    ("A", 255, 0x7B800000),     # largest finite exactly
+    ("A", -1, 0xFF7F8000),      # on the bound, negative scale
+    ("A", -1, 0xFF7F7FFF),      # just below, negative scale
+    ("B", 0x737F8000),          # on the bound for the largest sum, 2^24
+    ("B", 0x737F7FFF),          # just below for the largest sum
+    ("A", 1, 0x7F800000),       # +Inf, or NaN on row B
+    ("A", -1, 0xFF800000),      # +Inf, or NaN on row B
+    ("A", 1, 0xFF800000),       # NaN, or +Inf on row B
+    ("A", -1, 0x7F800000),      # NaN, or +Inf on row B
+    ("A", 1, 0x7FC00000),       # NaN
+    ("A", 1, 0x3F800000),       # 1.0
+)
+
+ABOVE_CHANNELS = (
+    ("A", 1, 0x7F7F8001),       # just above the tie at the top
+    ("A", 2, 0x7F000000),       # 2^128
+    ("A", 1, 0x7F7FFFFF),       # largest scale
+    ("A", 3, 0x7EAA5556),       # nearest above for a sum of 3
+    ("A", 511, 0x7B000001),     # just above
+    ("A", 512, 0x7B000000),     # 2^128
+    ("A", -1, 0xFF7F8001),      # just above, negative scale
+    ("A", 2, 0x7F7F0000),       # overflows
+    ("B", 0x7F7FFFFF),          # largest sum, largest scale
+    ("B", 0x737F8001),          # just above for the largest sum
+    ("A", 1, 0x7F7F7FFF),       # below on one row, above on two
+    ("A", 1, 0x7F800000),       # +Inf, or NaN on row B
+    ("A", -1, 0xFF800000),      # +Inf, or NaN on row B
+    ("A", 1, 0xFF800000),       # NaN, or +Inf on row B
+    ("A", -1, 0x7F800000),      # NaN, or +Inf on row B
+    ("A", -1, 0xFF800001),      # NaN
+    ("A", 1, 0x7E800000),       # 2^126, finite on up to three rows
+)
+
+# Segments of the bound groups take identifiers from here, so that a
+# result on the bound can be told by its segment
+BOUND_FIRST_ID = 0xB000
+
+
+def saturation_contents(table, offset):
+    weights = [[0] * 64 for _ in range(64)]
+    scales = []
+    for c in range(64):
+        entry = table[(c + offset) % len(table)]
+        if entry[0] == "B":
+            for k in range(64):
+                weights[k][c] = -128
+        elif entry[1] >= 0:
+            column_for_sum(weights, c, entry[1])
+        else:
+            weights[0][c] = entry[1]
+        scales.append(entry[-1])
+    return weights, scales
+
+
+def bound_relations(rows, weights, scales):
+    """How many normal channels of a segment lie below, on and above the
+    saturation bound."""
+    counts = {-1: 0, 0: 0, 1: 0}
+    for pooled, bits in zip(sbe.pooled_sums(rows, weights, scales), scales):
+        if (bits >> 23) & 0xFF not in (0, 0xFF) and pooled > 0:
+            counts[sbe.against_bound(pooled, bits)] += 1
+    return counts
+
+
+def saturation_cases(run):
+    """Products below, on and above 2^128 - 2^119 beside infinite and NaN
+    scales. Groups 0 and 2 hold only products on or below the bound, and
+    are drained before groups 1 and 3, which pass it."""
+    tables = {0: (BOUND_CHANNELS, 0), 2: (BOUND_CHANNELS, 9),
+              1: (ABOVE_CHANNELS, 0), 3: (ABOVE_CHANNELS, 8)}
+    contents = {}
+    for group, (table, offset) in tables.items():
+        contents[group] = saturation_contents(table, offset)
+        run.load_group(group, PAIRED_PLACES[group], *contents[group])
+
+    # Segment lists of each bin make full and partial batches of classes 0 and 3
+    bound_segments = ([[ROW_A]] * 4, [[ROW_A]] * 4, [[ROW_B] * 16, [ROW_B] * 14],
+                      [[], [ROW_A], [], [ROW_A]])
+    above_segments = ([[ROW_A]] * 4, [[ROW_A] * 2, [ROW_A] * 3, [ROW_A] * 2, []],
+                      [[ROW_B] * 16, [ROW_A, ROW_B] * 8, [ROW_B, ROW_A] * 8, [ROW_B] * 13])
+
+    on_bound = 0
+    next_id = BOUND_FIRST_ID
+    for group in (0, 2):
+        weights, scales = contents[group]
+        for batch in bound_segments:
+            for rows in batch:
+                counts = bound_relations(rows, weights, scales)
+                if counts[1]:
+                    raise sbe.StimulusError("%s: group %d passes the bound" % (run.name, group))
+                on_bound += counts[0]
+                while next_id in run.engine.by_id:
+                    next_id += 1
+                run.segment(group, len(rows), rows=rows, segment_id=next_id)
+                next_id += 1
+        run.flush()
+    if not on_bound:
+        raise sbe.StimulusError("%s: no product on the bound" % run.name)
+    run.drain()
+
+    for group in (1, 3):
+        for batch in above_segments:
+            for rows in batch:
+                run.segment(group, len(rows), rows=rows)
+        run.flush()
+    run.drain()
+
+
+def build_saturation(run):
+    start(run)
+    saturation_cases(run)
+
+
 def build_barrier(run):
     start(run)
     run.timing_check = False
@@ -1211,6 +1343,7 @@
     "backpressure": build_backpressure,
     "reset": build_reset,
     "random": build_random,
+    "saturation": build_saturation,
 }
 
 
