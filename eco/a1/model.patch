--- a/model/forssa_model.py
+++ b/model/forssa_model.py
@@ -92,7 +92,8 @@
     acc = sum(int(w) * r for w, r in zip(weights, references))
     avg = np.minimum((acc + 128) >> 8, 4095)
     diff = 16 * test - avg
-    dif = (diff + 4) >> 3
+    # Revision A1: -512 leaves as -511, so the range is -511 to 510
+    dif = np.maximum((diff + 4) >> 3, -511)
     flag = diff * diff > mult * avg + 16 * floor
     return dif, flag.astype(np.int64)
 
--- a/model/cases.py
+++ b/model/cases.py
@@ -14,7 +14,8 @@
 MARGIN = 8
 
 # REGISTER MAP
-INFO, COMMAND, STATUS = 0x00, 0x01, 0x02
+INFO, COMMAND, STATUS, REVISION = 0x00, 0x01, 0x02, 0x03
+METAL_REVISION = 1
 DROPS, REFUSED = 0x04, 0x06
 MAP_ENTRY, MAP_DATA = 0x08, 0x09
 
@@ -258,7 +259,10 @@
         self.control_exact = False
 
     def read_register_back(self, address):
-        self.read(address, self.registers.get(address, 0))
+        if address == REVISION:
+            self.read(address, METAL_REVISION)
+        else:
+            self.read(address, self.registers.get(address, 0))
 
     def read_counts(self, which=(DROPS, DROPS + 1, REFUSED, REFUSED + 1)):
         """Read drop and refusal counts once the model knows them."""
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -4,10 +4,11 @@
 
 import numpy as np
 
-from cases import (BOTH, CORE, COMMAND, DROPS, INFO, MAP_DATA, MAP_ENTRY, REFUSED, RING, STATUS,
-                   Scenario, beamlet_base, make_images)
+from cases import (BOTH, CORE, COMMAND, DROPS, INFO, MAP_DATA, MAP_ENTRY, METAL_REVISION,
+                   REFUSED, REVISION, RING, STATUS, Scenario, beamlet_base, make_images,
+                   row_stream)
 from forssa_model import (ROW_PIXELS, SEGMENTS, Settings, correction_ends, is_smooth,
-                          pack_entry, unpack_entry)
+                          pack_entry, positions, reference_multiple, resample, unpack_entry)
 
 IMAGE_SEED = 2041
 DRAIN = 4400          # core cycles after a row end until its compare has left the pipeline
@@ -461,6 +462,23 @@
     sc.label("read returns the value in byte 2")
     sc.emit(2, "RAW 3 00 13 ee 00 40 13 66 00")
 
+    # Only this slice's read of REVISION may change byte 2, so every packet below has bit 0
+    # of its data clear, and each is followed by one whose address byte has bit 0 clear.
+    sc.label("REVISION ignores writes, and its address passes in packets for other slices")
+    for value in (0x00, 0xFE):
+        sc.write(REVISION, value)
+        sc.read_register_back(REVISION)
+    sc.emit(2, "RAW 3 01 03 00 00 00 03 00 00")
+    sc.emit(2, "RAW 3 05 00 00 00 04 00 00 00")
+    sc.emit(2, "RAW 3 85 03 00 00 84 03 00 00")
+    sc.emit(2, "RAW 3 40 03 00 00 40 03 00 00")
+    sc.emit(2, "RAW 3 c0 03 fe 00 c0 03 fe 00")
+    sc.emit(2, "RAW 3 c2 02 00 00 c2 02 00 00")
+    sc.emit(2, "RAW 4 02 03 00 00 01 03 00 00")
+    sc.emit(2, "RAW 4 00 03 00 00 40 03 01 00")
+    sc.emit(2, "RAW 2 00 03 00 00 40 03 00 00")
+    sc.read(INFO, refs)
+
     sc.label("weights reach their own references, with new maps")
     maps = [smooth_map(rng, 10), smooth_map(rng, 10)]
     load_map(sc, 0, maps[0])
@@ -530,9 +548,81 @@
                   seed=seed, noise=31 if labels[beamlet][1] < 4 else 0)
             seed += 1
         sc.barrier()
+    run_difference_floor(sc)
     finish(sc)
 
 
+def black_averages(sc, image, seed, noise, settings, entries):
+    """Averages that meet a black test pixel in a first row."""
+    pixels, _ = row_stream(sc.images, ROW_PIXELS, image, seed, noise, 0)
+    acc = 0
+    for j in range(sc.ref_periods):
+        xi, fx, fy = positions(settings.pitch, entries, reference_multiple(j))
+        acc = acc + settings.weights[j] * resample(pixels, pixels, xi, fx, fy)
+    average = np.minimum((acc + 128) >> 8, 4095)
+    return set(average[pixels == 0].tolist())
+
+
+def run_difference_floor(sc):
+    refs = sc.ref_periods
+    flat = [pack_entry(0, 0, 0, 0)] * SEGMENTS
+    bright = (255,) * refs + (0,) * (6 - refs)
+    sets = [Settings(1, 16, 255, 0xFFFF, bright), Settings(1, 16, 0, 0, bright)]
+
+    sc.label("both beamlets disabled, undistorted maps")
+    enable(sc, [Settings(), Settings()])
+    sc.wait_cycles(DRAIN)
+    for beamlet in range(2):
+        load_map(sc, beamlet, flat)
+
+    # A black pixel between two at 255 averages 4095 and gave -512 before revision A1,
+    # and a pixel at 255 between two black ones gives the largest difference, 510.
+    sc.label("alternating 0 and 255 at a pitch of one pixel, weights of 255")
+    enable(sc, sets)
+    sc.barrier()
+    for beamlet in range(2):
+        seed = 450 + beamlet
+        frame(sc, beamlet, 2, image=5, seed=seed, noise=0)
+        assert black_averages(sc, 5, seed * 97, 0, sets[beamlet], flat) == {4095}
+    sc.barrier()
+
+    # Weights of 255 and 2 put the average of a black pixel next to one at 255 at 4064 plus
+    # an eighth of its other neighbour, and the noise spreads that over 4092 to 4095.
+    sc.label("black pixels against averages of 4092 to 4095, weights of 255 and 2")
+    sets = [Settings(1, 16, 40, 60, (255, 2) + (0,) * 4),
+            Settings(1, 16, 0, 0xFFFF, (2, 255) + (0,) * 4)]
+    enable(sc, sets)
+    sc.barrier()
+    for beamlet in range(2):
+        seed = 460 + beamlet
+        frame(sc, beamlet, 2, image=5, seed=seed, noise=63)
+        averages = black_averages(sc, 5, seed * 97, 63, sets[beamlet], flat)
+        assert {4092, 4093, 4094, 4095} <= averages
+    sc.barrier()
+
+    # The last segment takes the bright row above, so the black row ends on 64 pixels
+    # at -512 and the difference register keeps that value after the row.
+    sc.label("a black row under a bright one, ending on -512 pixels")
+    enable(sc, [Settings(), Settings()])
+    sc.wait_cycles(DRAIN)
+    for beamlet in range(2):
+        sc.map_write(beamlet, SEGMENTS - 1, pack_entry(0, 0, 15, 0))
+    sets = [Settings(1, 16, 255, 0xFFFF, bright), Settings(1, 16, 0, 0, bright)]
+    enable(sc, sets)
+    sc.barrier()
+    for beamlet in range(2):
+        frame(sc, beamlet, 2, images=[6, 7], seed=470 + beamlet, noise=0)
+    sc.barrier()
+    sc.label("outputs zero while idle and through rst_n")
+    sc.wait_cycles(DRAIN)
+    sc.reset(CORE)
+    sc.wait_status(0x06, 0)
+    sc.barrier()
+    sc.label("frame after the core reset")
+    for beamlet in range(2):
+        frame(sc, beamlet, 1, image=5, seed=480 + beamlet, noise=0)
+
+
 def run_reset_core(sc, rng):
     refs = sc.ref_periods
     start(sc, "rst_n alone in mid-traffic", rng=rng)
@@ -623,6 +713,7 @@
 def run_reset_ring(sc, rng):
     refs = sc.ref_periods
     start(sc, "ring_rst_n alone in mid-traffic", rng=rng)
+    sc.read(REVISION, METAL_REVISION)
     sets = [make_set(refs, pitch=1600), make_set(refs, pitch=1100, mult=30)]
     enable(sc, sets)
     sc.barrier()
@@ -634,6 +725,8 @@
     sc.label("registers read zero and the core keeps its sets")
     for address in list(range(0x08, 0x0D)) + [0x10, 0x11, 0x12, 0x13, 0x18, 0x20, 0x21, 0x28]:
         sc.read(address, 0)
+    sc.read(INFO, refs)
+    sc.read(REVISION, METAL_REVISION)
     sc.deadline(0, ends0[3] - 100)
     sc.barrier()
     sc.wait_cycles(DRAIN)
@@ -654,6 +747,7 @@
         sc.wait_pixels(0, int(ends0[0] - 4096 + rng.integers(100, 3000)))
         sc.reset(RING, phase_ps=int(rng.integers(0, 40000)), follow=trial % 2)
         sc.read(INFO, refs)
+        sc.read(REVISION, METAL_REVISION)
         sc.barrier()
     sc.label("ring registers cleared, commit again")
     enable(sc, [make_set(refs, pitch=1720), make_set(refs, pitch=880)])
--- a/model/test_forssa_model.py
+++ b/model/test_forssa_model.py
@@ -1,6 +1,6 @@
 import numpy as np
 
-from cases import CORE, IMAGES, Scenario
+from cases import CORE, IMAGES, REVISION, RING, Scenario, make_images
 from forssa_model import (DISABLED, ROW_PIXELS, Ambiguous, Beamlet, Settings, compare,
                           compute_row, is_smooth, pack_entry, positions, resample,
                           segment_hashes, unpack_entry)
@@ -101,12 +101,37 @@
 def test_compare_saturation():
     refs = [np.array([4080])] * 4
     dif, flag = compare(np.array([0]), refs, (255, 255, 255, 255), 0, 0)
-    # average clamped at 4095, diff -4095, dif rounds down to -512
-    assert (dif[0], flag[0]) == (-512, 1)
+    # average clamped at 4095, diff -4095, dif rounds down to -512 and leaves as -511
+    assert (dif[0], flag[0]) == (-511, 1)
     dif, flag = compare(np.array([255]), refs, (0, 0, 0, 0), 0, 0)
     assert (dif[0], flag[0]) == (510, 1)
 
 
+def test_black_pixel_against_the_brightest_averages():
+    # weights 255 and 2 on a 255 reference put the average at (65025 + 2*p + 8) >> 4
+    for other, average in ((219, 4091), (220, 4092), (228, 4093), (236, 4094), (244, 4095),
+                           (255, 4095)):
+        refs = [np.array([16 * 255]), np.array([16 * other])]
+        assert min((16 * 255 * 255 + 16 * 2 * other + 128) >> 8, 4095) == average
+        dif, flag = compare(np.array([0]), refs, (255, 2), 255, 0xFFFF)
+        # before the fix, averages 4093 to 4095 gave -512
+        assert (dif[0], flag[0]) == (-511, 1)
+    dif, _ = compare(np.array([0]), [np.array([16 * 255]), np.array([16 * 160])], (255, 2), 0, 0)
+    assert dif[0] == -510
+    dif, _ = compare(np.array([1]), [np.array([4080])] * 2, (255, 255), 0, 0)
+    assert dif[0] == -510
+
+
+def test_revision_register():
+    sc = Scenario("revision", "", 2, make_images(1), 1, 0)
+    sc.read_register_back(REVISION)
+    sc.write(REVISION, 0xFE)
+    sc.read_register_back(REVISION)
+    sc.reset(RING)
+    sc.read_register_back(REVISION)
+    assert [line for line in sc.lines[2] if line.startswith("RD")] == ["RD 03 01 ff"] * 3
+
+
 def test_flag_is_strict():
     # thr = 16*1 = 16: a difference of -4 (squared 16) is not flagged, -5 is
     assert compare(np.array([0]), [np.array([4])], (256,), 0, 1)[1][0] == 0
