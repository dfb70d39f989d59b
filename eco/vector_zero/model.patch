diff -ru a/model/des_model.py b/model/des_model.py
--- a/model/des_model.py
+++ b/model/des_model.py
@@ -220,8 +220,10 @@
 
 
 class Engine:
-    def __init__(self, delay=DELAY, tie="length", release="1.1"):
-        if release not in ("1.0", "1.1"):
+    # Release 1.1 adds CTRL.weight_hold and release 2.1 CTRL.vector_zero.
+    # Release 2.0 has the function of release 1.1.
+    def __init__(self, delay=DELAY, tie="length", release="2.1"):
+        if release not in ("1.0", "1.1", "2.1"):
             raise ValueError(release)
         self.delay = delay
         self.tie = tie
@@ -231,6 +233,7 @@
         self.enable = 0
         self.vector_raw = 0
         self.weight_hold = 0
+        self.vector_zero = 0
         self.frame = 0
         self.length_error = 0
         self.order_error = 0
@@ -291,6 +294,8 @@
                 self.vector_raw = data >> 2 & 1
                 if self.release != "1.0":
                     self.weight_hold = data >> 3 & 1
+                if self.release == "2.1":
+                    self.vector_zero = data >> 4 & 1
             self.set_enable(data & 1)
             return False
 
@@ -326,7 +331,7 @@
         """Returns (data, SLVERR)."""
         address &= 0xFFC
         if address == CTRL:
-            return self.enable | self.vector_raw << 2 | self.weight_hold << 3, False
+            return self.enable | self.vector_raw << 2 | self.weight_hold << 3 | self.vector_zero << 4, False
         if address == STATUS:
             return int(self.idle) | self.length_error << 1 | self.order_error << 2, False
         if address == ID:
@@ -446,7 +451,9 @@
         local = row - max(0, row - 1)
         words = []
         for bx in range(self.blocks_wide):
-            if self.vector_raw:
+            if self.vector_zero:
+                dy, dx = 0, 0
+            elif self.vector_raw:
                 dy, dx = grid[local][bx]
             else:
                 dy, dx = smooth_vector(grid, bx, local)
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -15,7 +15,10 @@
 from des_model import CTRL, FRAME, ID, LOG_TABLE, REGION_TABLE, STATUS  # noqa: E402
 
 HERE = pathlib.Path(__file__).resolve().parent
-ROOT = HERE.parent
+
+# A patched copy under build/eco/NAME has no tests/ beside it, so it is
+# compared with the cases of the checkout that it is run from.
+ROOT = HERE.parent if (HERE.parent / "tests" / "cases").is_dir() else pathlib.Path.cwd()
 
 
 # Helpers
@@ -403,6 +406,76 @@
     assert (weight == entry & 0xFFFF) == (second == 9)
 
 
+# Vector zero
+
+def send_unit(engine, current, window, first=False):
+    padded = np.zeros((30, 32), dtype=np.int64)
+    padded[:, :30] = window
+    send(engine, 1, model.pack([int(v) for v in current.flatten()]), first)
+    send(engine, 2, model.pack([int(v) for v in padded.flatten()]))
+
+
+def shifted_frame_rows(control, **options):
+    rng = np.random.default_rng(41)
+    base = rng.integers(30000, 40000, (70, 70))
+    frame_low = base[:64, :64]
+    frame_high = base[3:67, 2:66] + rng.integers(-40, 41, (64, 64))
+    engine = enabled_engine(control=control, **options)
+    for block in range(16):
+        by, bx = divmod(block, 4)
+        current = frame_high[16 * by:16 * by + 16, 16 * bx:16 * bx + 16]
+        send_unit(engine, current, window_of(frame_low, bx, by, rng), first=block == 0)
+    words = [model.decode_output(beat) for beat in engine.outputs[2]]
+    return engine, words
+
+
+@pytest.mark.parametrize("control", [0x11, 0x15])
+def test_vector_zero_sends_zero_rows(control):
+    plain, plain_words = shifted_frame_rows(control & ~0x10)
+    zero, zero_words = shifted_frame_rows(control)
+    assert len(zero_words) == 4
+    assert any(data for _, _, _, data in plain_words)
+    assert all(data == 0 for _, _, _, data in zero_words)
+    assert [word[:3] for word in zero_words] == [word[:3] for word in plain_words]
+
+    # matching and the vector store run as before
+    assert zero.vectors == plain.vectors
+    assert any(vector != (0, 0) for vector in zero.vectors.values())
+
+
+def test_vector_zero_written_only_while_idle():
+    engine = enabled_engine(control=0x11)
+    assert engine.read(CTRL) == (0x11, False)
+    assert engine.write(CTRL, 1) is False
+    assert engine.read(CTRL) == (0x11, False)
+    assert engine.write(CTRL, 0x1D) is False
+    assert engine.read(CTRL) == (0x11, False)
+    assert engine.write(CTRL, 0x13) is True
+    assert engine.read(CTRL) == (0x11, False)
+    engine.sync()
+    assert engine.read(CTRL) == (0x10, False)
+    engine.write(CTRL, 0, strobe=0b1110)
+    assert engine.read(CTRL) == (0x10, False)
+    engine.write(CTRL, 0x12)
+    assert engine.read(CTRL) == (0x10, False)
+    engine.write(CTRL, 0x1C)
+    assert engine.read(CTRL) == (0x1C, False)
+    engine.write(CTRL, 0xFFFFFFF8)
+    assert engine.read(CTRL) == (0x18, False)
+    engine.write(CTRL, 2)
+    assert engine.read(CTRL) == (0, False)
+
+
+def test_release_1_1_ignores_vector_zero():
+    old, old_words = shifted_frame_rows(0x11, release="1.1")
+    _, plain_words = shifted_frame_rows(0x01)
+    assert old.read(CTRL) == (1, False)
+    assert old_words == plain_words
+    old.sync()
+    old.write(CTRL, 0xFFFFFFF8)
+    assert old.read(CTRL) == (8, False)
+
+
 # Packets and counters
 
 def test_short_pair_is_padded():
