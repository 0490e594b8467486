diff --git a/model/sdd_model.py b/model/sdd_model.py
index 9456c48..6115707 100644
--- a/model/sdd_model.py
+++ b/model/sdd_model.py
@@ -273,18 +273,32 @@ def bus_order():
     return [bus_word(cycle) for cycle in range(POSITIONS)]
 
 
-def assemble_word(lane_words, word):
-    """Output word w (256 bits) from four lanes' 128 partition words."""
+def assemble_word(lane_words, word, erase=0):
+    """Output word w (256 bits) from four lanes' 128 partition words.
+
+    Bit l of erase set gives 0 for every LLR of lane l, as the ERASE register does.
+    """
     data = 0
     for index in range(64):
         lane, engine, bit, position = output_source(word, index)
+        if (erase >> lane) & 1:
+            continue
         data |= to_unsigned(lane_llr(lane_words[lane][position], engine, bit), 4) << (4 * index)
     return data
 
 
-def assemble_frame(lane_words):
-    """Output words of one frame in bus order."""
-    return [assemble_word(lane_words, bus_word(cycle)) for cycle in range(POSITIONS)]
+def assemble_frame(lane_words, erase=0):
+    """Output words of one frame in bus order, with the lanes of erase cleared."""
+    return [assemble_word(lane_words, bus_word(cycle), erase) for cycle in range(POSITIONS)]
+
+
+def erase_mask(erase):
+    """Mask of a bus word that keeps the LLRs of the lanes not erased."""
+    mask = 0
+    for index in range(64):
+        if not (erase >> (index % LANES)) & 1:
+            mask |= 0xF << (4 * index)
+    return mask
 
 
 class FrameMemory:
diff --git a/model/test_model.py b/model/test_model.py
index 7c5332a..9987246 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -225,6 +225,32 @@ class MapTest(unittest.TestCase):
             words = [memory.read_word(slot, model.bus_word(cycle)) for cycle in range(128)]
             self.assertEqual(words, model.assemble_frame(lane_words))
 
+    def test_erase_clears_lanes(self):
+        rng = random.Random(23)
+        lane_words = [[rng.getrandbits(64) for _ in range(128)] for _ in range(4)]
+        plain = model.assemble_frame(lane_words)
+        self.assertEqual(model.assemble_frame(lane_words, erase=0), plain)
+        self.assertEqual(model.assemble_frame(lane_words, erase=0xF), [0] * 128)
+        for erase in range(16):
+            erased = model.assemble_frame(lane_words, erase)
+            self.assertEqual(erased, [word & model.erase_mask(erase) for word in plain])
+            for cycle in (0, 77):
+                for index in range(64):
+                    nibble = (erased[cycle] >> (4 * index)) & 0xF
+                    if (erase >> (index % 4)) & 1:
+                        self.assertEqual(nibble, 0)
+                    else:
+                        self.assertEqual(nibble, (plain[cycle] >> (4 * index)) & 0xF)
+
+        # Zeroed lane words through the memory give the same frame
+        memory = model.FrameMemory()
+        for lane in range(4):
+            for position in range(128):
+                word = 0 if lane == 2 else lane_words[lane][position]
+                memory.write_lane_word(lane, 0, position, word)
+        words = [memory.read_word(0, model.bus_word(cycle)) for cycle in range(128)]
+        self.assertEqual(words, model.assemble_frame(lane_words, erase=0b0100))
+
     def test_map_checks(self):
         self.assertEqual(check_map.check(*check_map.MAPS["design"]), [])
         for name in check_map.MAPS:
