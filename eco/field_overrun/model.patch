diff --git a/model/khanka_model.py b/model/khanka_model.py
index dfeaa8e..7fb1422 100644
--- a/model/khanka_model.py
+++ b/model/khanka_model.py
@@ -14,7 +14,7 @@ ADDR_STEP_YX = 0x035
 ADDR_STEP_XY = 0x036
 ADDR_STEP_YY = 0x037
 
-ID_VALUE = 0x4B445601
+ID_VALUE = 0x4B445602
 
 CACHE_LINES = 16
 TILE_BEATS = 32
@@ -312,13 +312,14 @@ class RegisterFile:
         self.refused = 0
         self.start_pending = 0
         self.field_active = 0
+        self.overrun = 0
         self.recorded_commit = 0
         self.last_sample = 1
         self.swaps = []
 
     def status(self):
         return (self.commit | (self.refused << 1) | (self.start_pending << 2)
-                | (self.field_active << 3))
+                | (self.field_active << 3) | (self.overrun << 4))
 
     def read(self, addr):
         if addr == ADDR_ID:
@@ -339,6 +340,7 @@ class RegisterFile:
         refused = self.refused
         start_pending = self.start_pending
         field_active = self.field_active
+        overrun = self.overrun
         recorded = self.recorded_commit
         shadow_before = dict(self.shadow)
         rdata = None
@@ -363,6 +365,8 @@ class RegisterFile:
             elif addr == ADDR_CONTROL:
                 if data & 2:
                     refused = 0
+                if data & 4:
+                    overrun = 0
                 if data & 1:
                     commit = 1
             elif addr in SHADOW_MASKS:
@@ -371,16 +375,20 @@ class RegisterFile:
                 else:
                     self.shadow[addr] = data & SHADOW_MASKS[addr]
 
-        # an event in a swap cycle records COMMIT as the swap leaves it
+        # an event in a swap cycle records COMMIT as the swap leaves it, and an
+        # overrun wins over a clear in the same cycle
         if field_start and not self.last_sample:
             start_pending = 1
             recorded = 0 if copying else self.commit
+            if self.field_active:
+                overrun = 1
         self.last_sample = field_start
 
         self.commit = commit
         self.refused = refused
         self.start_pending = start_pending
         self.field_active = field_active
+        self.overrun = overrun
         self.recorded_commit = recorded
         return rdata
 
diff --git a/model/test_model.py b/model/test_model.py
index 204a982..0d42a9f 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -248,7 +248,7 @@ class Registers(unittest.TestCase):
 
     def test_read_back(self):
         regs = km.RegisterFile()
-        self.assertEqual(self.read(regs, km.ADDR_ID), 0x4B445601)
+        self.assertEqual(self.read(regs, km.ADDR_ID), 0x4B445602)
         for addr in range(0x40):
             if addr != km.ADDR_CONTROL:
                 self.write(regs, addr, 0xFFFFFFFF)
@@ -300,18 +300,18 @@ class Registers(unittest.TestCase):
         self.start(regs)
         self.assertEqual(regs.status(), 8)
         self.start(regs)
-        self.assertEqual(regs.status(), 12)
+        self.assertEqual(regs.status(), 28)
         self.write(regs, km.ADDR_CONTROL, 1)
-        self.assertEqual(regs.status(), 13)
+        self.assertEqual(regs.status(), 29)
         regs.cycle(last_pixel_taken=True)
         regs.cycle()
         self.assertEqual(regs.swaps[-1][0], False)
-        self.assertEqual(regs.status(), 9)
+        self.assertEqual(regs.status(), 25)
         regs.cycle(last_pixel_taken=True)
         self.start(regs)
         regs.cycle()
         self.assertEqual(regs.swaps[-1][0], True)
-        self.assertEqual(regs.status(), 8)
+        self.assertEqual(regs.status(), 24)
 
     def test_second_event_records_again(self):
         regs = km.RegisterFile()
@@ -324,7 +324,7 @@ class Registers(unittest.TestCase):
         regs.cycle(last_pixel_taken=True)
         regs.cycle()
         self.assertEqual(regs.swaps[-1][0], True)
-        self.assertEqual(regs.status(), 8)
+        self.assertEqual(regs.status(), 24)
 
     def test_commit_in_cycle_of_start_event(self):
         regs = km.RegisterFile()
@@ -359,7 +359,7 @@ class Registers(unittest.TestCase):
         self.write(regs, km.ADDR_CONTROL, 1)
         self.start(regs)
         self.start(regs)
-        self.assertEqual(regs.status(), 12)
+        self.assertEqual(regs.status(), 28)
         regs.cycle(last_pixel_taken=True)
         regs.cycle(field_start=1)
         self.assertEqual(len(regs.swaps), 2)
@@ -374,7 +374,7 @@ class Registers(unittest.TestCase):
         self.write(regs, km.ADDR_START_X, 3)
         self.write(regs, km.ADDR_CONTROL, 1)
         self.start(regs)
-        self.assertEqual(regs.status(), 13)
+        self.assertEqual(regs.status(), 29)
         regs.cycle(last_pixel_taken=True)
         regs.cycle(field_start=1)
         self.assertEqual(regs.swaps[-1][0], True)
@@ -454,10 +454,77 @@ class Registers(unittest.TestCase):
         self.write(regs, km.ADDR_CONTROL, 3)
         self.assertEqual(regs.status(), 1)
 
-    def test_reset(self):
+    def active_field(self):
         regs = km.RegisterFile()
+        self.write(regs, km.ADDR_OUT_SIZE, (2 << 16) | 2)
+        self.write(regs, km.ADDR_CONTROL, 1)
+        self.start(regs)
+        self.assertEqual(regs.status(), 8)
+        return regs
+
+    def test_overrun(self):
+        regs = km.RegisterFile()
+        self.start(regs)
+        self.start(regs)
+        self.assertEqual(regs.overrun, 0)
+        regs = self.active_field()
+        self.start(regs)
+        self.assertEqual(regs.status(), 0x1C)
+        for data in (0, 3, 0xFFFFFFFB):
+            self.write(regs, km.ADDR_CONTROL, data)
+            self.assertEqual(regs.overrun, 1, hex(data))
+        self.write(regs, km.ADDR_CONTROL, 4)
+        self.assertEqual(regs.status(), 0x0D)
+
+    def test_overrun_round_end_of_field(self):
+        # the last pixel is taken on edge 10, so the swap cycle lies between edges 11 and 12
+        for second, overrun in ((8, 1), (9, 1), (10, 1), (11, 0), (12, 1), (13, 1)):
+            regs = self.active_field()
+            self.start(regs)
+            self.write(regs, km.ADDR_CONTROL, 4)
+            self.assertEqual(regs.status(), 0x0C)
+            port = [0] * 16
+            port[second] = port[second + 1] = 1
+            self.port_edges(regs, port, last_pixel_edge=10)
+            self.assertEqual(regs.overrun, overrun, second)
+            self.assertEqual(regs.field_active, 1, second)
+
+    def test_overrun_without_pending_start(self):
+        # nothing is pending, so the field simply ends on edge 11
+        for second, overrun in ((10, 1), (11, 0), (12, 0)):
+            regs = self.active_field()
+            port = [0] * 16
+            port[second] = port[second + 1] = 1
+            self.port_edges(regs, port, last_pixel_edge=10)
+            self.assertEqual(regs.overrun, overrun, second)
+
+    def test_clear_in_cycle_of_overrun(self):
+        for offset, overrun in ((-1, 1), (0, 1), (1, 0)):
+            regs = self.active_field()
+            regs.cycle(field_start=0)
+            for edge in range(-2, 3):
+                access = (1, km.ADDR_CONTROL, 4) if edge == offset else None
+                regs.cycle(access, field_start=int(edge >= 0))
+            self.assertEqual(regs.start_pending, 1, offset)
+            self.assertEqual(regs.overrun, overrun, offset)
+
+    def test_clear_while_committed(self):
+        regs = self.active_field()
+        self.start(regs)
+        self.write(regs, km.ADDR_CONTROL, 1)
+        self.write(regs, km.ADDR_STEP_XX, 1)
+        self.assertEqual(regs.status(), 0x1F)
+        self.write(regs, km.ADDR_CONTROL, 4)
+        self.assertEqual(regs.status(), 0x0F)
+        self.write(regs, km.ADDR_CONTROL, 2)
+        self.assertEqual(regs.status(), 0x0D)
+
+    def test_reset(self):
+        regs = self.active_field()
+        self.start(regs)
         self.write(regs, km.ADDR_START_Y, 12)
         self.write(regs, km.ADDR_CONTROL, 1)
+        self.assertEqual(regs.overrun, 1)
         regs.reset()
         self.assertEqual(self.read(regs, km.ADDR_START_Y), 0)
         self.assertEqual(regs.status(), 0)
