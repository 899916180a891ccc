# ==============================================================================
# model.patch         Revision A1 reference model and golden scenario
# ==============================================================================

diff --git a/model/cdfe_model.py b/model/cdfe_model.py
index 14c0b82..29fa979 100644
--- a/model/cdfe_model.py
+++ b/model/cdfe_model.py
@@ -22,6 +22,7 @@ PIXEL_MAX          = 4095
 OUTPUT_MAX         = 65535
 RATIO_MAX          = 256
 BLEND_SHIFT_MAX    = 10
+NOISE_LIMIT        = 256
 OB_ROWS_LOG2_MAX   = 4
 GAIN_FIELD_BITS    = 14
 GAIN_ONE           = 4096
@@ -45,6 +46,7 @@ ADDRESS_COEF        = 0x2000
 
 STATUS_LONG_MISSING = 1 << 0
 STATUS_ROW_ERROR    = 1 << 1
+STATUS_RN_SATURATED = 1 << 2
 STATUS_LONG_LIVE    = 1 << 4
 STATUS_SHORT_LIVE   = 1 << 5
 
@@ -392,6 +394,7 @@ class ColumnFrontEnd:
         self.bank_writes = 0
         self.long_missing = False
         self.row_error = False
+        self.noise_saturated = False
         self.last_row_noise = 0
         self.row = None
         self.pending_beats = deque()
@@ -421,6 +424,7 @@ class ColumnFrontEnd:
         if address == ADDRESS_PIX_STATUS:
             return (STATUS_LONG_MISSING * self.long_missing
                     | STATUS_ROW_ERROR * self.row_error
+                    | STATUS_RN_SATURATED * self.noise_saturated
                     | STATUS_LONG_LIVE * (self.shadow[LONG] is not None)
                     | STATUS_SHORT_LIVE * (self.shadow[SHORT] is not None))
         if address in (ADDRESS_BLACK_LONG, ADDRESS_BLACK_SHORT):
@@ -438,6 +442,8 @@ class ColumnFrontEnd:
             self.long_missing = False
         if mask & STATUS_ROW_ERROR:
             self.row_error = False
+        if mask & STATUS_RN_SATURATED:
+            self.noise_saturated = False
 
     # ------------------------------------------------------------------------
     # Cycle stepping
@@ -573,8 +579,12 @@ class ColumnFrontEnd:
         # row-noise estimate
         settings = row.settings
         row.noise = row_noise_estimate(row.ob_values, row.reference, settings.clip)
-        row.noise_used = row.noise if settings.rownoise_enable else 0
+        clamped = clamp(row.noise, -NOISE_LIMIT, NOISE_LIMIT)
+        row.noise_used = clamped if settings.rownoise_enable else 0
         self.last_row_noise = row.noise
+        if clamped != row.noise:
+            self.noise_saturated = True
+            self.events["row_noise_clamped"] += 1
         self.events["ob_values_clipped"] += sum(
             abs(d - row.reference) > settings.clip for d in row.ob_values)
         if row.measured:
diff --git a/model/make_golden.py b/model/make_golden.py
index 93779c9..4f17c27 100644
--- a/model/make_golden.py
+++ b/model/make_golden.py
@@ -26,8 +26,13 @@ BAD_COLUMNS      = (0, 1, 513, 515, 1200, 1777, 2046, 2047)
 GAIN_RANGE       = (3277, 5325)
 OFFSET_RANGE     = (-300, 300)
 DEFECTS_PER_ROW  = 6
+OB_OUTLIERS      = (-900, 1000)
 OUTPUT_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases" / "golden"
 
+# OB columns of these rows (frame, row) read high or low by the given codes,
+# as when a bright scene reaches the array's edge
+BRIGHT_EDGES     = {(1, 2): 500, (1, 4): -400, (2, 3): 300}
+
 SETTINGS = Settings(
     coef_enable=True,
     badcol_enable=True,
@@ -38,7 +43,7 @@ SETTINGS = Settings(
     knee=2800,
     blend_shift=8,
     threshold=400,
-    clip=48,
+    clip=600,
     black_shift=1,
     ob_rows_log2=0,
     active_rows=ROWS_PER_FRAME - OB_ROWS,
@@ -97,13 +102,13 @@ def make_scene(rng):
     return radiance
 
 
-def row_samples(rng, radiance, short):
+def row_samples(rng, radiance, short, edge=0):
     row_noise = rng.randint(-12, 12)
     differences = []
     for _ in range(cdfe.OB_COLUMNS):
-        differences.append(PEDESTAL + row_noise + rng.randint(-3, 3))
+        differences.append(PEDESTAL + row_noise + edge + rng.randint(-3, 3))
     for outlier in rng.sample(range(cdfe.OB_COLUMNS), 2):
-        differences[outlier] += rng.choice((-300, 400))
+        differences[outlier] += rng.choice(OB_OUTLIERS)
 
     for column in range(cdfe.COLUMNS):
         light = radiance[column] // EXPOSURE_RATIO if short else radiance[column]
@@ -160,8 +165,9 @@ def make_slots(rng):
         for r in range(ROWS_PER_FRAME):
             ob_row = r < OB_ROWS
             radiance = [0] * cdfe.COLUMNS if ob_row else make_scene(rng)
+            edge = BRIGHT_EDGES.get((frame, r), 0)
             for short, slot in ((False, base + 2 * r), (True, base + 2 * r + 3)):
-                resets, signals = row_samples(rng, radiance, short)
+                resets, signals = row_samples(rng, radiance, short, edge)
                 slots[slot] = (resets, signals, short, ob_row, r == 0)
     return slots
 
@@ -202,10 +208,10 @@ def run_model(coefficients, traffic, gain_width):
         problems.append("undefined output beats")
     if len(beats) != expected_beats:
         problems.append(f"{len(beats)} output beats, expected {expected_beats}")
-    if status & (cdfe.STATUS_LONG_MISSING | cdfe.STATUS_ROW_ERROR):
+    if status & (cdfe.STATUS_LONG_MISSING | cdfe.STATUS_ROW_ERROR) or not status & cdfe.STATUS_RN_SATURATED:
         problems.append(f"PIX_STATUS = {status:#x}")
     for event in ("bad_replaced", "defect_high", "defect_low", "clipped_low", "clipped_high",
-                  "merge_long", "merge_blend", "merge_short", "ob_values_clipped"):
+                  "merge_long", "merge_blend", "merge_short", "ob_values_clipped", "row_noise_clamped"):
         if model.events[event] == 0:
             problems.append(f"no {event} events")
     if model.events["frame_updates"] != 2 * FRAMES:
diff --git a/model/test_cdfe_model.py b/model/test_cdfe_model.py
index 99a8a88..7974e61 100644
--- a/model/test_cdfe_model.py
+++ b/model/test_cdfe_model.py
@@ -316,6 +316,43 @@ def test_row_noise_subtracted_from_its_own_row():
     assert long_output(500, settings, ob=[5] * 60 + [100] * 4) == [500] * cdfe.COLUMNS
 
 
+# ============================================================================
+# Row-noise clamp
+# ============================================================================
+
+@pytest.mark.parametrize("level, applied", [
+    (255, 255), (256, 256), (257, 256), (3000, 256),
+    (-255, -255), (-256, -256), (-257, -256), (-3000, -256),
+])
+def test_row_noise_clamped_on_its_way_to_the_lanes(level, applied):
+    settings = replace(PASS_LONG, rownoise_enable=True, clip=4095)
+    model = ColumnFrontEnd(settings)
+    beats = model.run(row(1000, level, frame_start=True), drain=False)
+    assert model.read_register(cdfe.ADDRESS_ROW_NOISE) == level & 0xFFFF
+    status = model.read_register(cdfe.ADDRESS_PIX_STATUS)
+    assert bool(status & cdfe.STATUS_RN_SATURATED) == (level != applied)
+    beats += model.run(row(0, short=True, frame_start=True))
+    assert output_rows(beats) == [[1000 - applied] * cdfe.COLUMNS]
+
+
+def test_rn_saturated_is_sticky_and_cleared_by_its_own_bit():
+    settings = replace(PASS_LONG, rownoise_enable=False, clip=4095, active_rows=4)
+    model = ColumnFrontEnd(settings)
+    model.run(row(1000, 300, ob_row=True, frame_start=True))
+    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) & cdfe.STATUS_RN_SATURATED
+    model.run(row(1000, 0) + row(1000, -256))
+    model.clear_status(cdfe.STATUS_LONG_MISSING | cdfe.STATUS_ROW_ERROR)
+    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) & cdfe.STATUS_RN_SATURATED
+    model.clear_status(cdfe.STATUS_RN_SATURATED)
+    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) & cdfe.STATUS_RN_SATURATED == 0
+    model.run(row(1000, 256))
+    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) & cdfe.STATUS_RN_SATURATED == 0
+    model.run(row(1000, -257))
+    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) & cdfe.STATUS_RN_SATURATED
+    model.pixel_reset()
+    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) == 0
+
+
 # ============================================================================
 # Reference and black level
 # ============================================================================
diff --git a/tests/cases/golden/README.rst b/tests/cases/golden/README.rst
index 6e11c0a..19ae39c 100644
--- a/tests/cases/golden/README.rst
+++ b/tests/cases/golden/README.rst
@@ -19,7 +19,7 @@ whenever the model changes::
 The configuration enables the coefficients and every correction. Gains lie
 between 0.8 and 1.3, offsets between -300 and +300 codes, and columns 0, 1,
 513, 515, 1200, 1777, 2046 and 2047 are bad. The merge uses ratio 16, knee
-2800 and blend shift 8, the defect threshold is 400, the row-noise clip 48,
+2800 and blend shift 8, the defect threshold is 400, the row-noise clip 600,
 the black-level shift 1 and OB_ROWS_LOG2 0. ACTIVE_ROWS is 4.
 
 The traffic opens with a short row that carries no frame start, which is
@@ -30,7 +30,10 @@ to come, and one empty slot separates frames 1 and 2. Rows are 0 to 3 cycles
 apart. Some cycles outside rows carry ``adc_valid``, and beats other than the
 first carry random marker bits. The samples hold a dark pedestal of 64 codes,
 a row offset, hot and cold pixels and scenes that reach the knee and
-saturate the long exposure. The traffic gives 12 output rows.
+saturate the long exposure. In three rows the OB columns read 500, -400 and
+300 codes off the pedestal, as at a bright edge, so that their estimates
+are clamped to 256 codes and set PIX_STATUS.RN_SATURATED. The traffic gives
+12 output rows.
 
 2 Files
 -------
