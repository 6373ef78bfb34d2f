diff --git a/model/gen_cases.py b/model/gen_cases.py
index e20f39d..3442a36 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -331,6 +331,111 @@ def random_traffic():
     return traffic, coefs
 
 
+# ============================================================================
+# Distance limit case
+# ============================================================================
+
+# Weight = f2+ and score = clamp(d + f1+ + f0+ / 2), with a flag threshold
+# of 140 + 4 part. The score rises with d, so tracks at and beyond the limit
+# reach the threshold as easily as tracks near the vertex.
+def limit_coefficients():
+    coefs = Coefficients(kern=[1, 2, 1], peak_min=100)
+    for number, part in enumerate(coefs.parts):
+        part.wgt_w1[0] = [0, 0, 64]
+        part.wgt_w1[1] = [0, 0, 64]
+        part.wgt_w2 = [64, 64, 0, 0, 0, 0, 0, 0]
+        part.wgt_b2 = 0
+
+        part.asc_w1[0] = [0, 0, 0, 64]
+        part.asc_w1[1] = [0, 0, 0, 64]
+        part.asc_w1[2] = [0, 64, 0, 0]
+        part.asc_w1[3] = [0, 64, 0, 0]
+        part.asc_w1[4] = [64, 0, 0, 0]
+        part.asc_w2 = [64, 64, 64, 64, 64, 0, 0, 0]
+        part.asc_b2 = 0
+        part.score_min = 140 + 4 * number
+    return coefs
+
+
+LIMIT = limit_coefficients()
+
+
+def limit_track(rng, z0, vz0, sector, score, weight=0):
+    """A track that gives exactly the wanted score and weight."""
+    extra = score - model.distance(z0, vz0)
+    if not 0 <= extra <= 190:
+        raise ValueError(f"no features for score {score} at z0 = {z0}")
+    half = rng.randint(max(0, extra - 127), min(63, extra))
+    f0 = 2 * half + rng.randint(0, 1)
+    f2 = weight if weight else rng.randint(-128, 0)
+    track = Track(z0=z0, phi=sector << 9 | rng.randint(0, 511), f0=f0, f1=extra - half, f2=f2,
+                  unread=rng.getrandbits(48))
+    part = LIMIT.parts[sector]
+    if model.track_score(part, track, vz0) != score or model.track_weight(part, track) != weight:
+        raise AssertionError(f"score or weight of {track} is not {score}, {weight}")
+    return track
+
+
+def limit_event(rng, bin_number, offsets):
+    vz0 = model.bin_z0(bin_number)
+    tracks = [limit_track(rng, 16 * bin_number - 2048 + rng.randint(0, 15), vz0,
+                          rng.randint(0, 7), rng.randint(100, 190), rng.randint(60, 100))
+              for _ in range(16)]
+    for sector in range(model.PARTITIONS):
+        score_min = LIMIT.parts[sector].score_min
+        for offset in offsets:
+            z0 = vz0 + offset
+            if not -2048 <= z0 <= 2047:
+                continue
+            # Even partitions sit exactly at their threshold, odd ones above it.
+            margin = 0 if sector % 2 == 0 else rng.randint(1, 40)
+            tracks.append(limit_track(rng, z0, vz0, sector, score_min + margin))
+        for offset in (126, -126, 127, -127):
+            if -2048 <= vz0 + offset <= 2047:
+                tracks.append(limit_track(rng, vz0 + offset, vz0, sector, score_min - 1))
+    rng.shuffle(tracks)
+    return in_sequence(random_offsets(rng, len(tracks)), tracks)
+
+
+def limit_traffic():
+    rng = random.Random(0xD127)
+    traffic = Traffic()
+    # 127 with one bit of d cleared, so that each bit is seen at 0 alone
+    near = [127 - (1 << bit) for bit in range(7)] + [127, 128]
+    both = near + [-offset for offset in near]
+
+    traffic.event("limit_centre", limit_event(rng, 128, both + [129, -129, 600, -600, 2039, -2056]))
+    traffic.event("limit_low", limit_event(rng, 40, both + [200, -200, 1500, -600]))
+    traffic.event("limit_high", limit_event(rng, 215, both + [600, -200, -1500, -3440]))
+
+    # At the range ends the difference needs thirteen bits, so a twelve-bit
+    # subtraction would put these tracks near the vertex.
+    traffic.event("limit_low_end", limit_event(rng, 0, near + [1970, 4000, 4087]))
+    traffic.event("limit_high_end", limit_event(rng, 255, [-offset for offset in near]
+                                                + [-1970, -4000, -4088]))
+    return traffic, LIMIT
+
+
+def check_limit(traffic, coefs, results):
+    """Every lane at and beyond the limit is seen above its threshold."""
+    seen = {}
+    for name, result in zip(traffic.names, results):
+        vz0 = result.vertex.vz0
+        tracks = {placement.index: placement.track for placement in result.routing.accepted()}
+        for lane in result.lanes:
+            offset = tracks[lane.index].z0 - vz0
+            above = lane.score >= coefs.parts[lane.part].score_min
+            if lane.flag != int(above and abs(offset) < 127):
+                raise AssertionError(f"{name}: flag of {lane} at z0 - vz0 = {offset}")
+            if above:
+                key = max(min(offset, 129), -129)
+                seen[key] = seen.get(key, 0) + 1
+    wanted = [127 - (1 << bit) for bit in range(7)] + [127, 128, 129]
+    missing = [key for key in wanted + [-key for key in wanted] if not seen.get(key)]
+    if missing:
+        raise AssertionError(f"no track at or above its threshold at z0 - vz0 = {missing}")
+
+
 # ============================================================================
 # Case files
 # ============================================================================
@@ -364,21 +469,26 @@ def case_files(traffic, coefs, frame_exceptions):
     return {name: "\n".join(lines) + "\n" for name, lines in files.items()}, results
 
 
-def summary(case, traffic, results):
+# The vetoed column counts the lanes at or above their threshold whose flag
+# the distance limit clears.
+def summary(case, traffic, coefs, results):
     print(f"{case}: {len(traffic.clocks)} clocks, {len(results)} events")
     print(f"  {'seq':>3} {'name':<24} {'count':>5} {'bin':>4} {'vz0':>6} {'peak':>8} "
-          f"{'found':>5} {'spill':>5} {'drop':>4} {'flags':>5}")
+          f"{'found':>5} {'spill':>5} {'drop':>4} {'flags':>5} {'vetoed':>6}")
     for sequence, (name, result) in enumerate(zip(traffic.names, results)):
         vertex = result.vertex
         flags = sum(lane.flag for lane in result.lanes)
+        vetoed = sum(1 for lane in result.lanes
+                     if lane.score >= coefs.parts[lane.part].score_min and not lane.flag)
         print(f"  {sequence:>3} {name:<24} {vertex.count:>5} {vertex.bin:>4} {vertex.vz0:>6} "
               f"{vertex.peak:>8} {vertex.found:>5} {vertex.spill:>5X} {vertex.drop:>4} "
-              f"{flags:>5}")
+              f"{flags:>5} {vetoed:>6}")
 
 
 CASES = {
-    "directed": (directed_traffic, ["over_512"]),
-    "random":   (random_traffic, []),
+    "directed":       (directed_traffic, ["over_512"], None),
+    "random":         (random_traffic, [], None),
+    "distance_limit": (limit_traffic, [], check_limit),
 }
 
 
@@ -390,11 +500,13 @@ def main():
     arguments = parser.parse_args()
 
     stale = []
-    for case, (build, frame_exceptions) in CASES.items():
+    for case, (build, frame_exceptions, check) in CASES.items():
         traffic, coefs = build()
         files, results = case_files(traffic, coefs, frame_exceptions)
+        if check is not None:
+            check(traffic, coefs, results)
         if not arguments.quiet:
-            summary(case, traffic, results)
+            summary(case, traffic, coefs, results)
         folder = CASE_ROOT / case
         for name, text in files.items():
             path = folder / name
diff --git a/model/pvf_model.py b/model/pvf_model.py
index 6d7d06e..50b1b92 100644
--- a/model/pvf_model.py
+++ b/model/pvf_model.py
@@ -338,6 +338,11 @@ def track_score(part, track, vz0):
     return network(part.asc_w1, part.asc_b1, part.asc_w2, part.asc_b2, inputs)
 
 
+# A track at the distance limit keeps its score but never its flag.
+def track_flag(part, score, track, vz0):
+    return int(score >= part.score_min and distance(track.z0, vz0) < DISTANCE_MAX)
+
+
 # ============================================================================
 # Track routing
 # ============================================================================
@@ -538,7 +543,7 @@ def process_event(tracks, coefs, event, epoch):
         part = coefs.parts[placement.part]
         score = track_score(part, placement.track, vz0)
         lanes.append(ScoreLane(placement.part, placement.index, score,
-                               int(score >= part.score_min)))
+                               track_flag(part, score, placement.track, vz0)))
     lanes.sort(key=lambda lane: (lane.part, lane.index))
 
     return EventResult(vertex, routing, weights, histograms, sums, convolution, lanes)
diff --git a/model/test_model.py b/model/test_model.py
index ea06296..4135036 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -261,6 +261,64 @@ class TestVertexFinder(unittest.TestCase):
         self.assertEqual(result.lanes[0], model.ScoreLane(part=2, index=0, score=0, flag=0))
 
 
+# ============================================================================
+# Flag at the distance limit
+# ============================================================================
+
+# A partition whose score is the given value for every track, at its own
+# threshold, so that only the distance decides the flag.
+def flat_score_partition(score):
+    part = PartitionCoefficients()
+    part.asc_b2 = score
+    part.score_min = score
+    return part
+
+
+class TestDistanceLimit(unittest.TestCase):
+
+    def test_flag_on_both_sides_of_the_vertex(self):
+        part = flat_score_partition(40)
+        for vz0 in (8, -440, 1000):
+            for sign in (1, -1):
+                for offset, flag in ((0, 1), (1, 1), (125, 1), (126, 1), (127, 0), (128, 0),
+                                     (129, 0), (600, 0)):
+                    subject = track(z0=vz0 + sign * offset)
+                    with self.subTest(vz0=vz0, z0=subject.z0):
+                        score = model.track_score(part, subject, vz0)
+                        self.assertEqual(score, 40)
+                        self.assertEqual(model.track_flag(part, score, subject, vz0), flag)
+
+    def test_flag_at_the_range_ends(self):
+        part = flat_score_partition(40)
+        # 2047 - (-2040) = 4087 and -2048 - 2040 = -4088 would be small in
+        # twelve bits
+        cases = ((2047, -2040, 0), (-2048, 2040, 0), (-2048, -2040, 1), (2047, 2040, 1),
+                 (-1914, -2040, 1), (-1913, -2040, 0), (1914, 2040, 1), (1913, 2040, 0))
+        for z0, vz0, flag in cases:
+            with self.subTest(z0=z0, vz0=vz0):
+                self.assertEqual(model.track_flag(part, 40, track(z0=z0), vz0), flag)
+
+    def test_threshold_still_applies_below_the_limit(self):
+        part = flat_score_partition(40)
+        part.score_min = 41
+        for offset in (0, 126, -126, 127, -127):
+            self.assertEqual(model.track_flag(part, 40, track(z0=8 + offset), 8), 0)
+        part.score_min = 39
+        self.assertEqual(model.track_flag(part, 40, track(z0=8 + 126), 8), 1)
+        self.assertEqual(model.track_flag(part, 40, track(z0=8 - 127), 8), 0)
+
+    def test_event_keeps_scores_and_order(self):
+        coefs = Coefficients()
+        coefs.parts[0] = flat_score_partition(40)
+        offsets = [0] * 5 + [125, -125, 126, -126, 127, -127, 128, -128, 1500, -1500]
+        tracks = [track(z0=8 + offset) for offset in offsets]
+        result = model.process_event(tracks, coefs, event=0, epoch=1)
+        self.assertEqual(result.vertex.vz0, 8)
+        self.assertEqual([lane.index for lane in result.lanes], list(range(15)))
+        self.assertEqual([lane.score for lane in result.lanes], [40] * 15)
+        self.assertEqual([lane.flag for lane in result.lanes], [1] * 9 + [0] * 6)
+
+
 # ============================================================================
 # Ring map
 # ============================================================================
diff --git a/tb/README.rst b/tb/README.rst
index 399bda3..d9c6c75 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -85,10 +85,11 @@ Run                Drives and checks                                        Find
                    in four partitions, each engine idle at the last track;
                    prints ``FIGURE vertex_latency_cycles`` and
                    ``FIGURE result_latency_cycles``
-``cases``          replays every case of ``tests/cases`` named in           R3, R5, R9,
-                   ``+cases``; the DUT is compared with the reference       R10, R11
-                   model's results, and the scoreboard must agree with
-                   them event by event
+``cases``          replays every case named in ``+cases`` from the          R3, R5, R9,
+                   ``tests/cases`` folder beside the testbench's own        R10, R11
+                   folder; the DUT is compared with the reference model's
+                   results, and the scoreboard must agree with them event
+                   by event
 ``directed``       ties between distant and neighbouring bins, vertices at  R3, R4, R5,
                    bins 0, 128 (z0 = 0) and 255, tracks at z0 = -2048, -1,  R8, R9, R10
                    0 and 2047, 64 same-bin tracks of one partition, empty
@@ -151,18 +152,19 @@ on the RTL.
 
 The plusargs are given in the following table.
 
-================ ============ ================================================
-Plusarg          Default      Meaning
-================ ============ ================================================
-``+test=``       none         run name (section 3)
-``+seed=``       1            stimulus and coefficient seed
-``+period_ns=``  24.951       ``clk_ref`` period
-``+ring_ns=``    4 or 20      ``clk_ring`` period
-``+lock_ns=``    2000         time allowed for lock after power-up or a PLL
-                              settings change
-``+cases=``      directed,    case folders under ``tests/cases``, separated by
-                 random       commas; a missing or incomplete folder fails
-================ ============ ================================================
+================ =============== ================================================
+Plusarg          Default         Meaning
+================ =============== ================================================
+``+test=``       none            run name (section 3)
+``+seed=``       1               stimulus and coefficient seed
+``+period_ns=``  24.951          ``clk_ref`` period
+``+ring_ns=``    4 or 20         ``clk_ring`` period
+``+lock_ns=``    2000            time allowed for lock after power-up or a PLL
+                                 settings change
+``+cases=``      directed,       case folders under ``tests/cases``, separated by
+                 random,         commas; a missing or incomplete folder fails
+                 distance_limit
+================ =============== ================================================
 
 5. Windows the runs avoid
 =========================
diff --git a/tb/pvf_tb.sv b/tb/pvf_tb.sv
index 0ba19bb..aa7d150 100644
--- a/tb/pvf_tb.sv
+++ b/tb/pvf_tb.sv
@@ -1107,6 +1107,22 @@ module pvf_tb;
     ring_t case_ring = '0;
     slot_t case_tracks [$];
 
+    // The cases are read from the tests folder beside the testbench's own
+    // folder, so that a patched copy of both replays its own cases.
+    function automatic string case_root();
+        string file;
+        int    slashes;
+        file    = `__FILE__;
+        slashes = 0;
+        for (int k = file.len() - 1; k >= 0; k--) begin
+            if (file[k] == "/")
+                slashes++;
+            if (slashes == 2)
+                return {file.substr(0, k), "tests/cases/"};
+        end
+        return "tests/cases/";
+    endfunction
+
     task automatic read_case(input string name, output bit ok);
         int        file;
         int        count;
@@ -1117,7 +1133,7 @@ module pvf_tb;
         string     folder;
 
         ok     = 1'b0;
-        folder = {"tests/cases/", name, "/"};
+        folder = {case_root(), name, "/"};
         case_vertex.delete();
         case_scores.delete();
         case_tracks.delete();
@@ -1216,7 +1232,7 @@ module pvf_tb;
         bit    ok;
         bit    first;
 
-        list = "directed,random";
+        list = "directed,random,distance_limit";
         void'($value$plusargs("cases=%s", list));
         start = 0;
         for (int k = 0; k <= list.len(); k++) begin
diff --git a/tb/pvf_tb_pkg.sv b/tb/pvf_tb_pkg.sv
index 9a55a42..567c487 100644
--- a/tb/pvf_tb_pkg.sv
+++ b/tb/pvf_tb_pkg.sv
@@ -379,7 +379,7 @@ package pvf_tb_pkg;
                     distance = -distance;
                 x[3]     = (distance > 127) ? 127 : distance;
                 score    = network(coef[p].assoc, x);
-                lane     = {3'(p), 9'(track_index[k]), 8'(score), 1'(score >= coef[p].score_min)};
+                lane     = {3'(p), 9'(track_index[k]), 8'(score), 1'(score >= coef[p].score_min && x[3] < 127)};
                 if (track_spare[k])
                     spare.push_back(lane);
                 else
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 9a2c517..1bc1d5d 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -20,7 +20,8 @@ the model without writing (exit status 1 when a file is out of date):
    python3 model/gen_cases.py --check
 
 The generator prints one line for each event with its count, bin, peak and
-flags.
+flags. The ``vetoed`` column counts the lanes that score at or above their
+threshold but lie at or beyond the distance limit, so their flag is 0.
 
 2. Files
 ========
@@ -124,3 +125,38 @@ their frames. A fifth to a half of each event's tracks lie near a random
 vertex. Every partition has its own random coefficients, chosen so that the
 weights and scores spread over 0..255 with a few at each end, and a flag
 threshold at the median score. The kernel and ``peak_min`` are also random.
+
+6. Distance limit case
+======================
+
+The distance limit case checks the flag on both sides of the association
+network's distance limit (``d`` = 127). In every partition the weight is
+max(f2, 0) and the score of a track is d + max(f1, 0) + max(f0, 0) / 2,
+floored and clamped to 0..255, so the score rises with the distance. The
+flag threshold is 140 + 4 p, the kernel is 1, 2 and 1, and ``peak_min`` is
+100.
+
+Each event has 16 tracks of weight 60 to 100 in its vertex bin. Every
+partition adds tracks of weight 0 at z0 - vz0 = 127 and 128 and at 63, 95,
+111, 119, 123, 125 and 126, which are 127 with one bit cleared, with either
+sign where z0 stays in range, and at the distances beyond the limit that
+the following table gives. Tracks in even partitions score exactly
+their threshold and those in odd partitions 1 to 40 above it. Four more
+tracks in every partition, at 126 and 127 with either sign, score one below
+the threshold. For the tracks at or above their threshold, the flag is
+therefore 1 up to 126 and 0 from 127 on.
+
+===== ====================== ========= ======== =================================
+Seq   Name                   Bin       vz0      z0 - vz0 beyond the limit
+===== ====================== ========= ======== =================================
+0     ``limit_centre``       128       8        129, -129, 600, -600, 2039, -2056
+1     ``limit_low``          40        -1400    200, -200, 1500, -600
+2     ``limit_high``         215       1400     600, -200, -1500, -3440
+3     ``limit_low_end``      0         -2040    1970, 4000, 4087
+4     ``limit_high_end``     255       2040     -1970, -4000, -4088
+===== ====================== ========= ======== =================================
+
+Events 3 and 4 have tracks on one side of the vertex only. Their
+differences need 13 bits, which a 12-bit subtraction would turn into tracks
+near the vertex. The generator fails if any flag breaks the rule, or if one
+of these distances, on either side, has no track at or above its threshold.
