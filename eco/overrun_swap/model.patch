--- a/model/khanka_model.py
+++ b/model/khanka_model.py
@@ -14,7 +14,7 @@
 ADDR_STEP_XY = 0x036
 ADDR_STEP_YY = 0x037
 
-ID_VALUE = 0x4B445602
+ID_VALUE = 0x4B445603
 
 CACHE_LINES = 16
 TILE_BEATS = 32
@@ -375,12 +375,13 @@
                 else:
                     self.shadow[addr] = data & SHADOW_MASKS[addr]
 
-        # an event in a swap cycle records COMMIT as the swap leaves it, and an
-        # overrun wins over a clear in the same cycle
+        # an event in a swap cycle records COMMIT as the swap leaves it; an
+        # event while a field is active or a start is pending (the swap cycle
+        # included) sets OVERRUN, which wins over a clear in the same cycle
         if field_start and not self.last_sample:
             start_pending = 1
             recorded = 0 if copying else self.commit
-            if self.field_active:
+            if self.field_active or self.start_pending:
                 overrun = 1
         self.last_sample = field_start
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -248,7 +248,7 @@
 
     def test_read_back(self):
         regs = km.RegisterFile()
-        self.assertEqual(self.read(regs, km.ADDR_ID), 0x4B445602)
+        self.assertEqual(self.read(regs, km.ADDR_ID), 0x4B445603)
         for addr in range(0x40):
             if addr != km.ADDR_CONTROL:
                 self.write(regs, addr, 0xFFFFFFFF)
@@ -477,8 +477,9 @@
         self.assertEqual(regs.status(), 0x0D)
 
     def test_overrun_round_end_of_field(self):
-        # the last pixel is taken on edge 10, so the swap cycle lies between edges 11 and 12
-        for second, overrun in ((8, 1), (9, 1), (10, 1), (11, 0), (12, 1), (13, 1)):
+        # the last pixel is taken on edge 10, so the swap cycle lies between
+        # edges 11 and 12; an event in it sets OVERRUN, since a start is pending
+        for second, overrun in ((8, 1), (9, 1), (10, 1), (11, 1), (12, 1), (13, 1)):
             regs = self.active_field()
             self.start(regs)
             self.write(regs, km.ADDR_CONTROL, 4)
@@ -489,6 +490,40 @@
             self.assertEqual(regs.overrun, overrun, second)
             self.assertEqual(regs.field_active, 1, second)
 
+    def test_clear_against_event_round_end_of_field(self):
+        # a clearing write in the cycle of an event sampled on edge t, t + 1 or
+        # t + 2 (t = 10, the edge that takes the last pixel) loses to the set
+        for second in (10, 11, 12):
+            regs = self.active_field()
+            self.start(regs)
+            self.write(regs, km.ADDR_CONTROL, 4)
+            self.assertEqual(regs.status(), 0x0C)
+            # as port_edges: the cycle of edge e sees field_start as edge e - 1 sampled it
+            for edge in range(16):
+                access = (1, km.ADDR_CONTROL, 4) if edge == second + 1 else None
+                regs.cycle(access, field_start=int(edge in (second + 1, second + 2)),
+                           last_pixel_taken=edge == 11)
+            self.assertEqual(regs.overrun, 1, second)
+            self.assertEqual(regs.field_active, 1, second)
+
+    def test_overrun_empty_window_round_end_of_field(self):
+        # the pending start copies a set with an empty window, so FIELD_ACTIVE
+        # stays 0 after its swap on edge 12: an event in the swap cycle still
+        # sets OVERRUN, one on the edge after finds nothing active or pending
+        for second, overrun, swaps in ((10, 1, [12]), (11, 1, [12, 13]), (12, 0, [12, 14])):
+            regs = self.active_field()
+            self.write(regs, km.ADDR_OUT_SIZE, 0)
+            self.write(regs, km.ADDR_CONTROL, 1)
+            self.start(regs)
+            self.write(regs, km.ADDR_CONTROL, 4)
+            self.assertEqual(regs.status(), 0x0D)
+            port = [0] * 16
+            port[second] = port[second + 1] = 1
+            self.assertEqual(self.port_edges(regs, port, last_pixel_edge=10), swaps, second)
+            self.assertEqual(regs.overrun, overrun, second)
+            self.assertEqual(regs.field_active, 0, second)
+            self.assertTrue(regs.swaps[-1][1].empty, second)
+
     def test_overrun_without_pending_start(self):
         # nothing is pending, so the field simply ends on edge 11
         for second, overrun in ((10, 1), (11, 0), (12, 0)):
