diff -ruN a/model/bdd_model.py b/model/bdd_model.py
--- a/model/bdd_model.py
+++ b/model/bdd_model.py
@@ -348,12 +348,13 @@
 
 # PEAK RECORDS
 
-def pack_record(frame, rank, last, empty, exponent, row_q, col_q, value):
+def pack_record(frame, rank, last, empty, exponent, row_q, col_q, value, more=False):
     record = (frame & 0xFFFF) << 48
     record |= (rank & 0xF) << 44
     record |= (1 if last else 0) << 43
     record |= (1 if empty else 0) << 42
     record |= (exponent & 0x3F) << 36
+    record |= (1 if more else 0) << 35
     record |= (row_q & 0xFF) << 24
     record |= (col_q & 0xFF) << 16
     record |= value & 0xFFFF
@@ -370,20 +371,22 @@
         "last": bool((record >> 43) & 1),
         "empty": bool((record >> 42) & 1),
         "exponent": (record >> 36) & 0x3F,
-        "reserved": (record >> 32) & 0xF,
+        "more": bool((record >> 35) & 1),
+        "reserved": (record >> 32) & 0x7,
         "row_q": (record >> 24) & 0xFF,
         "col_q": (record >> 16) & 0xFF,
         "value": value,
     }
 
 
-def pattern_records(frame, exponent, kept, refined):
+def pattern_records(frame, exponent, kept, refined, more=False):
     if not kept:
         return [pack_record(frame, 0, True, True, 0, 0, 0, 0)]
     records = []
     for rank, (peak, result) in enumerate(zip(kept, refined)):
         last = rank == len(kept) - 1
-        records.append(pack_record(frame, rank, last, False, exponent, result["row_q"], result["col_q"], peak["value"]))
+        records.append(pack_record(frame, rank, last, False, exponent, result["row_q"], result["col_q"], peak["value"],
+                                   more=last and more))
     return records
 
 
@@ -514,7 +517,7 @@
     candidates = nms(values, mantissa)
     kept = sort_candidates(candidates)
     refined = [refine(values, peak) for peak in kept]
-    records = pattern_records(frame, exponent, kept, refined)
+    records = pattern_records(frame, exponent, kept, refined, more=len(candidates) > MAX_PEAKS)
 
     result = {
         "threshold": threshold,
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -198,15 +198,23 @@
             "last": rng.random() < 0.5,
             "empty": False,
             "exponent": rng.randrange(64),
+            "more": rng.random() < 0.5,
             "reserved": 0,
             "row_q": rng.randrange(256),
             "col_q": rng.randrange(256),
             "value": rng.randrange(-32768, 32768),
         }
         record = model.pack_record(fields["frame"], fields["rank"], fields["last"], fields["empty"],
-                                   fields["exponent"], fields["row_q"], fields["col_q"], fields["value"])
+                                   fields["exponent"], fields["row_q"], fields["col_q"], fields["value"],
+                                   more=fields["more"])
         check(model.unpack_record(record) == fields, "record %016x" % record)
     check(model.pattern_records(0x1234, 7, [], []) == [0x1234000000000000 | (1 << 43) | (1 << 42)], "empty record")
+    check(model.pattern_records(0x1234, 7, [], [], more=True) == [0x1234000000000000 | (1 << 43) | (1 << 42)],
+          "more on an empty record")
+    peaks = [{"value": 100 - rank} for rank in range(16)]
+    refined = [{"row_q": 0, "col_q": 0}] * 16
+    flags = [model.unpack_record(record)["more"] for record in model.pattern_records(1, 0, peaks, refined, more=True)]
+    check(flags == [False] * 15 + [True], "more outside the last record")
 
 
 @test
