diff --git a/model/README.rst b/model/README.rst
index d6108fe..db93989 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -309,7 +309,9 @@ completion rule and the responses of each port in request order. Drains finish
 at once: a conflict line is drained right after the store that made it, the
 oldest line above the watermark is drained after each store, and a device or
 system fence drains the lines that it marks and then checks that the counts of
-its source are zero for every scope narrower than the fence.
+its source are zero for every scope narrower than the fence. A watermark is
+taken as the bank's CONTROL register stores it: bits 5:0, and 25 for any
+value over 25.
 
 It also generates the directed-random cases for the testbench run
 ``test=model``, the same for a given seed::
diff --git a/model/sortie_model.py b/model/sortie_model.py
index 05f8bfc..7a9b29a 100644
--- a/model/sortie_model.py
+++ b/model/sortie_model.py
@@ -8,6 +8,8 @@ import random
 import sys
 
 LINES = 30
+HOLD_MARGIN = 5
+WATERMARK_MAX = LINES - HOLD_MARGIN
 CONFLICTS = 16
 BANKS = 8
 SECTORS = 4
@@ -92,10 +94,16 @@ class Bank:
     def __init__(self, number, memory, watermark=LINES // 2):
         self.number = number
         self.memory = memory
-        self.watermark = watermark
         self.lines = collections.OrderedDict()
         self.records = []
         self.conflicts = 0
+        self.set_watermark(watermark)
+
+    def set_watermark(self, value):
+        # the 6-bit field saturates at the store-hold point, as CONTROL does
+        self.watermark = min(value & 0x3F, WATERMARK_MAX)
+        while len(self.lines) > self.watermark:
+            self.drain(next(iter(self.lines)))
 
     def count(self, source, scope):
         lines = sum(1 for line in self.lines.values()
diff --git a/model/test_model.py b/model/test_model.py
index 23350ce..78d56d8 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -55,6 +55,29 @@ class ModelTest(unittest.TestCase):
         self.assertEqual([r.kind for r in self.model.responses[1]],
                          [sm.ACK, sm.PROBE_DATA, sm.PROBE_DATA])
 
+    def test_watermark_saturates(self):
+        print("watermark saturates at 25")
+        for value, kept in ((0, 0), (10, 10), (25, 25), (26, 25), (40, 25), (63, 25), (0x59, 25), (0x45, 5)):
+            model = sm.StoreBuffer(watermark=value)
+            lines = [sm.make_address(0x200 + i, 2, i % 4) for i in range(sm.LINES)]
+            for i, address in enumerate(lines):
+                model.request(sm.Request(0, sm.STORE, address, data_of({i: i + 1}), mask_of([i]), 6, sm.SYSTEM))
+            self.assertEqual(model.banks[2].watermark, kept)
+            self.assertEqual(len(model.banks[2].lines), kept)
+            for i, address in enumerate(lines):
+                self.assertEqual(model.memory.read(address)[1], mask_of([i]) if i < sm.LINES - kept else 0)
+
+        # a later write drains the oldest lines down to the limit
+        model = sm.StoreBuffer(watermark=20)
+        for i in range(20):
+            model.request(sm.Request(0, sm.STORE, sm.make_address(0x300 + i, 4, 0), data_of({0: 1}), 1, 6,
+                                     sm.SYSTEM))
+        model.banks[4].set_watermark(63)
+        self.assertEqual(len(model.banks[4].lines), 20)
+        model.banks[4].set_watermark(3)
+        self.assertEqual(len(model.banks[4].lines), 3)
+        self.assertEqual(list(model.banks[4].lines), [0x300 + i for i in range(17, 20)])
+
     def test_fence_scopes(self):
         print("fence scopes")
         lines = {scope: sm.make_address(0x100 + scope, scope, 0) for scope in range(3)}
