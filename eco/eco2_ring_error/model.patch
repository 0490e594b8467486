--- a/model/README.rst
+++ b/model/README.rst
@@ -22,6 +22,13 @@
 ``FrameSystem.timeline()`` prints the events of a run, which is handy when
 explaining a scenario.
 
+Of the register ring node, the model holds only what ECO 2 changes: which
+addresses the node maps (``ring_mapped``), ``STATUS`` [15:9] with
+``REVISION`` and ``ADDRESS_ERROR`` (``status_eco2``), and the flag's next
+state from one word the node takes, executed, forwarded or passed, or from a
+ring reset (``address_error_next``). The bench keeps the same flag and checks
+it in every ``STATUS`` response.
+
 Note one rule that the model adds to the sequencer. When a slot completes,
 only the lanes that have not lost alignment since they joined it become
 aligned. A lane reset between the lane finishing its part of a slot and the
--- a/model/sdd_model.py
+++ b/model/sdd_model.py
@@ -753,3 +753,51 @@
 
     def timeline(self):
         return "\n".join("%9d ps  %s" % (time, text) for time, text in self.events)
+
+
+# Register ring node: the address map and the fields that ECO 2 adds
+#
+# Only what ECO 2 changes is modelled: which addresses the node maps, STATUS
+# [15:9] and the ADDRESS_ERROR flag. A ring word is REQ [31], WRITE [30],
+# HOP [29:24], ADDR [23:16] and DATA [15:0].
+
+RING_ID = 0x5DD0
+RING_CONTROL = 0x01
+RING_STATUS = 0x02
+CLEAR_ERROR = 1 << 2
+REVISION = 1  # the metal revision from ECO 2 (release 1.4); 0 up to release 1.3
+
+
+def ring_word(request, write, hop, address, data=0):
+    return (request << 31) | (write << 30) | (hop << 24) | (address << 16) | data
+
+
+def ring_mapped(address):
+    """ID to ERASE (0x00 to 0x09) and LEVEL0 to CISI3 (0x10 to 0x1F); the rest read 0."""
+    return address <= 0x09 or 0x10 <= address <= 0x1F
+
+
+def status_eco2(address_error, revision=REVISION):
+    """STATUS [15:9]: REVISION in [15:12] and ADDRESS_ERROR in [9]; [11:10] read 0."""
+    return (revision << 12) | (int(address_error) << 9)
+
+
+def address_error_next(flag, word, reset=False):
+    """ADDRESS_ERROR after the node takes one word, executed, forwarded or passed, or after a reset cycle.
+
+    Only a request with HOP zero is executed. An unmapped address sets the flag, read or
+    write, and a write of 1 to CONTROL [2] clears it; nothing else changes it.
+    """
+    if reset:
+        return False
+    request = (word >> 31) & 1
+    write = (word >> 30) & 1
+    hop = (word >> 24) & 0x3F
+    address = (word >> 16) & 0xFF
+    if not request or hop != 0:
+        return flag
+    if not ring_mapped(address):
+        return True
+    if write and address == RING_CONTROL and word & CLEAR_ERROR:
+        return False
+    return flag
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -409,5 +409,76 @@
         self.assertNotIn(None, ids)
 
 
+class RingTest(unittest.TestCase):
+    """The register ring node's address map and ADDRESS_ERROR flag (ECO 2)."""
+
+    UNMAPPED = list(range(0x0A, 0x10)) + list(range(0x20, 0x100))
+
+    def run_words(self, words, flag=False):
+        for word in words:
+            flag = model.address_error_next(flag, word)
+        return flag
+
+    def test_address_map(self):
+        mapped = [address for address in range(256) if model.ring_mapped(address)]
+        self.assertEqual(mapped, list(range(0x00, 0x0A)) + list(range(0x10, 0x20)))
+
+    def test_status_fields(self):
+        self.assertEqual(model.status_eco2(False), 0x1000)
+        self.assertEqual(model.status_eco2(True), 0x1200)
+        self.assertEqual(model.status_eco2(True, revision=0), 0x0200)
+        self.assertEqual(model.RING_ID, 0x5DD0)
+
+    def test_unmapped_requests_set_the_flag(self):
+        for address in self.UNMAPPED:
+            for write in (0, 1):
+                with self.subTest(address=address, write=write):
+                    self.assertTrue(model.address_error_next(False, model.ring_word(1, write, 0, address, 0xFFFF)))
+
+    def test_mapped_requests_leave_the_flag(self):
+        for address in range(0x20):
+            if address in self.UNMAPPED or address == model.RING_CONTROL:
+                continue
+            for write in (0, 1):
+                for flag in (False, True):
+                    word = model.ring_word(1, write, 0, address, 0xFFFF)
+                    self.assertEqual(model.address_error_next(flag, word), flag)
+
+    def test_forwarded_and_passing_words_leave_the_flag(self):
+        for address in (0x0A, 0x0F, 0x20, 0xFF, model.RING_CONTROL):
+            for write in (0, 1):
+                for flag in (False, True):
+                    forwarded = model.ring_word(1, write, 1, address, 0xFFFF)
+                    passing = model.ring_word(0, write, 0, address, 0xFFFF)
+                    self.assertEqual(model.address_error_next(flag, forwarded), flag)
+                    self.assertEqual(model.address_error_next(flag, passing), flag)
+
+    def test_clear_error(self):
+        def control(data):
+            return model.ring_word(1, 1, 0, model.RING_CONTROL, data)
+
+        self.assertFalse(model.address_error_next(True, control(model.CLEAR_ERROR)))
+        self.assertFalse(model.address_error_next(True, control(0xFFFF)))
+        for data in (0x0000, 0x0001, 0x0002, 0x0003, 0xFFFB):
+            self.assertTrue(model.address_error_next(True, control(data)))
+        self.assertTrue(model.address_error_next(True, model.ring_word(1, 0, 0, model.RING_CONTROL)))
+        self.assertFalse(model.address_error_next(False, control(model.CLEAR_ERROR)))
+
+    def test_reset(self):
+        unmapped = model.ring_word(1, 0, 0, 0x20)
+        self.assertFalse(model.address_error_next(True, unmapped, reset=True))
+        # a request in the first cycle after the reset sets it again
+        flag = model.address_error_next(True, 0, reset=True)
+        self.assertTrue(model.address_error_next(flag, unmapped))
+
+    def test_sequence(self):
+        words = [model.ring_word(1, 0, 0, 0x0F), model.ring_word(1, 0, 0, model.RING_STATUS)]
+        self.assertTrue(self.run_words(words))
+        words.append(model.ring_word(1, 1, 0, model.RING_CONTROL, model.CLEAR_ERROR))
+        self.assertFalse(self.run_words(words))
+        words.append(model.ring_word(1, 1, 0, 0x09, 0x000F))
+        self.assertFalse(self.run_words(words))
+
+
 if __name__ == "__main__":
     unittest.main()
