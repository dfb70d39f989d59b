diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -103,6 +103,7 @@
         self.engine = model.Engine(release=release)
         self.entries = []
         self.holds = False
+        self.zeros = False
 
     def beat(self, tuser, tlast, tdest, data):
         self.entries.append(model.encode_beat(tuser, tlast, tdest, data))
@@ -131,13 +132,13 @@
         self.engine.sync(data)
         self.entries.append(model.encode_sync(data))
 
-    def setup(self, width, height, regions, vector_raw=0, logs=None, weight_hold=0):
+    def setup(self, width, height, regions, vector_raw=0, logs=None, weight_hold=0, vector_zero=0):
         for index, word in enumerate(logs or model.log_table()):
             self.write(LOG_TABLE + 4 * index, word)
         for index, word in enumerate(regions):
             self.write(REGION_TABLE + 4 * index, word)
         self.write(FRAME, ((height // 64 - 1) << 16) | (width // 64 - 1))
-        self.write(CTRL, 1 | vector_raw << 2 | weight_hold << 3)
+        self.write(CTRL, 1 | vector_raw << 2 | weight_hold << 3 | vector_zero << 4)
 
     def finish(self, status):
         self.sync()
@@ -560,7 +561,7 @@
     script.write(CTRL, 0x2)
     script.read(CTRL, expected=0)
     script.write(CTRL, 0xFFFFFFF8)
-    script.read(CTRL, expected=0 if release == "1.0" else 8)
+    script.read(CTRL, expected={"1.0": 0, "1.1": 8, "2.1": 0x18}[release])
     script.write(CTRL, 0x4)
     script.read(CTRL, expected=4)
     script.write(CTRL, 0x0)
@@ -933,6 +934,188 @@
     return case_hold_writes(case_registers("1.1"))
 
 
+# Vector zero cases
+# Release 2.0 has the function of release 1.1, so the model plays it as "1.1".
+
+class FrameCut(Exception):
+    pass
+
+
+def vectors_sent(script, start=0, end=None):
+    beats = script.engine.outputs[2][start:end]
+    return [model.vector_of(word) for beat in beats for word in model.lanes(model.decode_output(beat)[3])]
+
+
+def release_vectors(frames, width, height, vector_raw):
+    """Vectors that release 2.0 sends for the same frames."""
+    trial = Script("1.1")
+    trial.setup(width, height, [0] * 256, vector_raw)
+    Dma(trial, width, height, np.random.default_rng(0)).play(frames, slot_pattern(width))
+    return vectors_sent(trial)
+
+
+def zero_part(script, rng, width, height, control, first=False):
+    """One frame pair, enabled by a write of `control` while idle."""
+    frames = [frame_pair(width, height, rng)]
+    if first:
+        regions = region_words(rng, width, height, weight_guess(frames, model.log_table()), [10, 11])
+        script.setup(width, height, regions, control >> 2 & 1, vector_zero=control >> 4 & 1)
+    else:
+        script.write(FRAME, ((height // 64 - 1) << 16) | (width // 64 - 1))
+        script.write(CTRL, control)
+    script.read(CTRL, expected=control)
+    start = len(script.engine.outputs[2])
+    Dma(script, width, height, rng).play(frames, slot_pattern(width))
+
+    old = release_vectors(frames, width, height, control >> 2 & 1)
+    assert any(vector != (0, 0) for vector in old)
+    if control & 0x10:
+        assert set(vectors_sent(script, start)) == {(0, 0)}
+    else:
+        assert vectors_sent(script, start) == old
+
+
+def case_zero_frame():
+    # The bit alone, then with vector_raw, then cleared
+    rng = np.random.default_rng(131)
+    script = Script("2.1")
+    script.zeros = True
+    zero_part(script, rng, 128, 64, 0x11, first=True)
+    script.sync()
+    script.read(CTRL, expected=0x10)
+    zero_part(script, rng, 64, 64, 0x15)
+    script.sync()
+    script.read(CTRL, expected=0x14)
+    zero_part(script, rng, 64, 64, 0x01)
+    script.finish(status=1)
+    script.read(CTRL, expected=0)
+    return script
+
+
+def case_zero_writes():
+    width, height = 64, 128
+    rng = np.random.default_rng(133)
+    frames = [frame_pair(width, height, rng)]
+    script = Script("2.1")
+    script.zeros = True
+    script.setup(width, height, region_words(rng, width, height, weight_guess(frames, model.log_table()), [10, 11]))
+    marks = {}
+
+    def registers(number, by, bx):
+        if (by, bx) == (0, 1):
+            script.write(CTRL, 0x11)
+            script.read(CTRL, expected=1)
+        if (by, bx) == (1, 1):
+            script.sync()
+            marks["set"] = len(script.engine.outputs[2])
+            script.read(CTRL, expected=0)
+            script.write(CTRL, 0x10)
+            script.read(CTRL, expected=0x10)
+            script.write(CTRL, 0, strobe=0b1110)
+            script.read(CTRL, expected=0x10)
+            script.write(CTRL, 0x11)
+            script.read(CTRL, expected=0x11)
+        if (by, bx) == (2, 3):
+            script.write(CTRL, 1)
+            script.read(CTRL, expected=0x11)
+            script.write(CTRL, 0x13, error=True)
+            script.read(CTRL, expected=0x11)
+            script.write(CTRL, 0x5)
+            script.read(CTRL, expected=0x11)
+        if (by, bx) == (4, 2):
+            script.sync(0x10)
+            marks["clear"] = len(script.engine.outputs[2])
+            script.read(CTRL, expected=0x10)
+            script.write(CTRL, 1)
+            script.read(CTRL, expected=1)
+
+    Dma(script, width, height, rng).play(frames, slot_pattern(width), registers)
+    script.finish(status=1)
+    script.read(CTRL, expected=0)
+
+    # Rows before the set and after the clear are smoothed, and the rows
+    # between are zero, where release 2.0 sends moving vectors.
+    before = vectors_sent(script, 0, marks["set"])
+    between = vectors_sent(script, marks["set"], marks["clear"])
+    after = vectors_sent(script, marks["clear"])
+    assert between and set(between) == {(0, 0)}
+    assert any(vector != (0, 0) for vector in before)
+    assert any(vector != (0, 0) for vector in after)
+    old_engine, _ = model.run_script(script.entries, release="1.1")
+    old_between = old_engine.outputs[2][marks["set"]:marks["clear"]]
+    assert any(model.decode_output(beat)[3] for beat in old_between)
+    return script
+
+
+def case_zero_restart():
+    # A frame pair cut by a restart with the bit set, then a whole one
+    width, height = 64, 64
+    rng = np.random.default_rng(137)
+    frames = [frame_pair(width, height, rng) for _ in range(2)]
+    script = Script("2.1")
+    script.zeros = True
+    script.setup(width, height, region_words(rng, width, height, weight_guess(frames, model.log_table()), [10, 11]),
+                 vector_zero=1)
+
+    def cut(number, by, bx):
+        if (by, bx) == (1, 2):
+            raise FrameCut
+
+    try:
+        Dma(script, width, height, rng).play(frames[:1], slot_pattern(width), cut)
+    except FrameCut:
+        pass
+    script.sync()
+    script.read(CTRL, expected=0x10)
+    script.write(CTRL, 0x12)
+    script.read(CTRL, expected=0x10)
+    script.read(STATUS, expected=1)
+    script.write(CTRL, 0x11)
+    start = len(script.engine.outputs[2])
+    Dma(script, width, height, rng).play(frames[1:], slot_pattern(width))
+    script.finish(status=1)
+    script.read(CTRL, expected=0x10)
+    assert any(vector != (0, 0) for vector in release_vectors(frames[1:], width, height, 0))
+    assert len(vectors_sent(script, start)) == width // 16 * height // 16
+    assert set(vectors_sent(script)) == {(0, 0)}
+    return script
+
+
+def zero_register_sequence(script):
+    """The bit while idle and while enabled without traffic."""
+    script.write(CTRL, 0x10)
+    script.read(CTRL, expected=0x10)
+    script.write(CTRL, 0, strobe=0b1110)
+    script.read(CTRL, expected=0x10)
+    script.write(CTRL, 0x11)
+    script.read(STATUS, expected=0)
+    script.write(CTRL, 1)
+    script.read(CTRL, expected=0x11)
+    script.write(CTRL, 0x13, error=True)
+    script.read(CTRL, expected=0x11)
+    script.sync()
+    script.read(CTRL, expected=0x10)
+    script.write(CTRL, 0x1C)
+    script.read(CTRL, expected=0x1C)
+    script.write(CTRL, 0x12)
+    script.read(CTRL, expected=0x10)
+    script.write(CTRL, 0x2)
+    script.read(CTRL, expected=0)
+    script.write(CTRL, 1)
+    script.write(CTRL, 0x11)
+    script.read(CTRL, expected=1)
+    script.sync(0x10)
+    script.read(CTRL, expected=0)
+    return script
+
+
+def case_zero_registers():
+    # Release 2.0's register case as release 2.1 reads CTRL, then the bit and the hold sequence
+    script = zero_register_sequence(case_registers("2.1"))
+    script.zeros = True
+    return case_hold_writes(script)
+
+
 CASE_LIST = {
     "workload": case_workload,
     "random128": joined_random128,
@@ -951,6 +1134,10 @@
     "hold_release": case_hold_release,
     "hold_narrow": case_hold_narrow,
     "hold_registers": joined_registers,
+    "zero_frame": case_zero_frame,
+    "zero_writes": case_zero_writes,
+    "zero_restart": case_zero_restart,
+    "zero_registers": case_zero_registers,
 }
 
 
@@ -971,6 +1158,11 @@
         old_engine, old_mismatches = model.run_script(script.entries, release="1.0")
         assert old_mismatches or old_engine.outputs != engine.outputs, name
 
+    # A vector zero case must tell release 2.1 from 2.0 in the same way.
+    if script.zeros:
+        old_engine, old_mismatches = model.run_script(script.entries, release="1.1")
+        assert old_mismatches or old_engine.outputs != engine.outputs, name
+
     folder = cases / name
     folder.mkdir(parents=True, exist_ok=True)
     outputs = [engine.outputs[kind] for kind in range(3)]
