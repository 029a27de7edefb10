diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -127,6 +127,41 @@
         expected.extend("%016x" % 0 for _ in range(model.MAX_PEAKS - len(records)))
     write_lines(os.path.join(directory, "expected.hex"), expected)
 
+    words = []
+    for result in results:
+        words.extend("%08x" % word for word in candidate_words(result))
+    write_lines(os.path.join(directory, "candidates.hex"), words)
+
+
+# The testbench raises THRESHOLD in some runs, so MORE is derived there from
+# the candidates beyond the 16 kept: per frame the candidate count, the
+# mantissas of the 17th and 18th candidates (0 where there are none), and a
+# split plateau flag (bit 31) with the mantissa of the strongest candidate
+# that ties a neighbor in another quarter.
+def candidate_words(result):
+    ranked = sorted(result["candidates"], key=model.sort_key)
+    beyond = [candidate["value"] for candidate in ranked[model.MAX_PEAKS:model.MAX_PEAKS + 2]]
+    beyond += [0] * (2 - len(beyond))
+    split = [candidate["value"] for candidate in ranked if splits_plateau(result["map"], candidate)]
+    boundary = (1 << 31) | split[0] if split else 0
+    return [len(ranked), beyond[0], beyond[1], boundary]
+
+
+def quarter(row, col):
+    return 2 * (row // 32) + col // 32
+
+
+def splits_plateau(values, candidate):
+    row = candidate["row"]
+    col = candidate["col"]
+    for row_offset in (-1, 0, 1):
+        for col_offset in (-1, 0, 1):
+            other_row = (row + row_offset) % model.SIZE
+            other_col = (col + col_offset) % model.SIZE
+            if quarter(other_row, other_col) != quarter(row, col) and values[other_row, other_col] == values[row, col]:
+                return True
+    return False
+
 
 def run_frames(sensors, points, threshold, power):
     results = []
@@ -321,6 +356,51 @@
     return [sensor], points, threshold, power, results, disks
 
 
+def split_candidate(probe, cell):
+    for candidate in probe["candidates"]:
+        if (candidate["row"], candidate["col"]) == cell and splits_plateau(probe["map"], candidate):
+            return candidate
+    return None
+
+
+def case_overflow():
+    points = probe_template()
+    power = 0
+    grid = (8.0, 22.0, 42.0, 55.0)
+    strong = [(row, col, 60.0) for row in grid for col in grid]
+
+    # Frame 0 has 15 strong disks and frame 1 has 16, each with a weak disk on a quarter boundary
+    # whose amplitude is stepped until its top samples tie across the boundary (rows 31 and 32 in
+    # frame 0, columns 31 and 32 in frame 1). The weak peak is then the 16th and the 17th candidate.
+    frames = ((strong[:15], (31.5, 15.0), (31, 15)), (strong, (15.0, 31.5), (15, 31)))
+    sensors = []
+    truth = []
+    weak_values = []
+    for disks, centre, cell in frames:
+        for step in range(200):
+            weak_disk = (centre[0], centre[1], 20.0 + 0.25 * step)
+            sensor = sensor_frame(None, disks + [weak_disk], noise=False, background=4.0, floor=1.0)
+            probe = model.process_pattern(model.split_quadrants(sensor), points, 0, power)
+            weak = split_candidate(probe, cell)
+            if weak:
+                break
+        require(weak is not None, "overflow found no plateau split at %s" % (cell,))
+        sensors.append(sensor)
+        truth.append(disks + [weak_disk])
+        weak_values.append(weak["value"] << probe["exponent"])
+
+    threshold = min(weak_values) // 2
+    results = run_frames(sensors, points, threshold, power)
+    for frame, (result, (_, _, cell)) in enumerate(zip(results, frames)):
+        ranked = sorted(result["candidates"], key=model.sort_key)
+        require(len(ranked) == 16 + frame, "overflow frame %d has %d candidates" % (frame, len(ranked)))
+        require((ranked[-1]["row"], ranked[-1]["col"]) == cell and splits_plateau(result["map"], ranked[-1]),
+                "overflow frame %d does not end with the split plateau" % frame)
+        flags = [model.unpack_record(record)["more"] for record in result["records"]]
+        require(flags == [False] * 15 + [frame == 1], "overflow frame %d has MORE flags %s" % (frame, flags))
+    return sensors, points, threshold, power, results, truth[0]
+
+
 def case_empty():
     rng = np.random.default_rng(808)
     disks = lattice((28.0, 30.0), (0.0, 17.0), (15.0, 6.0), 50.0, 40.0, margin=4.0, limit=6)
@@ -392,6 +472,7 @@
     ("lowdose", lambda: case_lowdose(0)),
     ("lowdose64", lambda: case_lowdose(64)),
     ("boundary", case_boundary),
+    ("overflow", case_overflow),
     ("empty", case_empty),
     ("fullscale", case_fullscale),
 ]
@@ -402,8 +483,9 @@
 def describe(name, threshold, power, results, disks):
     lines = ["%s: THRESHOLD %d POWER %d frames %d" % (name, threshold, power, len(results))]
     for frame, result in enumerate(results):
-        lines.append("  frame %d: candidates %d records %d exponent %d mantissa threshold %d" % (
-            frame, len(result["candidates"]), len(result["records"]), result["exponent"], result["mantissa_threshold"]))
+        lines.append("  frame %d: candidates %d records %d more %d exponent %d mantissa threshold %d" % (
+            frame, len(result["candidates"]), len(result["records"]),
+            model.unpack_record(result["records"][-1])["more"], result["exponent"], result["mantissa_threshold"]))
         for record in result["records"][:4]:
             fields = model.unpack_record(record)
             lines.append("    %016x rank %2d last %d empty %d exp %2d row %6.2f col %6.2f value %d" % (
