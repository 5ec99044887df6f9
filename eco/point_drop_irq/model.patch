diff -ruN a/model/rast_model.py b/model/rast_model.py
--- a/model/rast_model.py
+++ b/model/rast_model.py
@@ -45,10 +45,11 @@
 FB_BASE_LO_BITS = 0xFFFFF000
 FB_BASE_HI_BITS = 0x000000FF
 SCREEN_BITS     = 0x003F003F
-IRQ_BITS        = 0x00000003
+IRQ_BITS        = 0x00000007
 
 FLUSH_DONE      = 1
 AXI_ERROR       = 2
+POINT_DROPPED   = 4
 
 COUNTER_NAMES = {
     0x080: 'POINTS_IN',
@@ -265,6 +266,7 @@
         self.partitions = [Partition(p) for p in range(8)]
         self.counters = {name: 0 for name in COUNTER_NAMES.values()}
         self.in_reset = False
+        self.reg_in_reset = False
         self.tick = 0
         self.binned = False
         self.group = None
@@ -406,8 +408,16 @@
         self.replay()
 
     def reg_reset(self):
+        self.reg_reset_assert()
+        self.reg_reset_release()
+
+    def reg_reset_assert(self):
         # Counters live in the core domain and keep counting.
         self.reset_registers()
+        self.reg_in_reset = True
+
+    def reg_reset_release(self):
+        self.reg_in_reset = False
         if not self.in_reset:
             self.replay()
 
@@ -518,6 +528,8 @@
         w_bits = (word >> 64) & MASK32
         if drop_reason(size_bits, w_bits) is not None:
             self.count('POINTS_DROPPED')
+            if not self.reg_in_reset:
+                self.irq_status |= POINT_DROPPED
             return
 
         size, step = size_and_step(size_bits, w_bits)[:2]
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -614,6 +614,80 @@
     assert model.l2.written_pages() == [0, 0x0500000]
 
 
+
+# ==========================================================================
+# Point-drop interrupt
+# ==========================================================================
+
+def test_every_drop_sets_point_dropped():
+    nan = 0x7FC00000
+    inf = 0x7F800000
+    drops = [(f32_bits(4.0), w) for w in (0, 0x80000000, 0x00000010, nan, inf, f32_bits(-1.0))]
+    drops += [(nan, f32_bits(1.0)), (inf | 0x80000000, f32_bits(1.0))]
+    model = RastModel()
+    for count, (size_bits, w_bits) in enumerate(drops, 1):
+        model.link(point_word_raw(160, 160, size_bits, w_bits, WHITE))
+        assert model.reg_read(0x008) == (4, OKAY)
+        assert model.reg_read(0x084) == (count, OKAY)
+        model.reg_write(0x008, 4)
+        assert model.reg_read(0x008) == (0, OKAY)
+
+
+def test_kept_points_leave_point_dropped_clear():
+    model = RastModel()
+    model.link(point_word(16.5, 16.5, 8.0, 1.0, RED))
+    model.link(point_word(-40.0, 16.0, 8.0, 1.0, RED))
+    model.link(point_word_raw(16 * 70, 16 * 21 + 15, f32_bits(1.0), f32_bits(1.0), RED))
+    model.link(point_word(16.5, 16.5, 0.0, 1.0, RED))
+    model.link(marker_word(0, 0, 0, 0, no_next=True))
+    model.flush()
+    assert model.counters['POINTS_CULLED'] == 2
+    assert model.counters['POINTS_DROPPED'] == 0
+    assert model.reg_read(0x008) == (1, OKAY)
+
+
+def test_point_dropped_clear_enable_and_reserved_bits():
+    model = RastModel()
+    model.flush()
+    model.link(point_word_raw(160, 160, f32_bits(4.0), 0, WHITE))
+    assert model.reg_read(0x008) == (5, OKAY)
+    model.reg_write(0x008, 0xFFFFFFFB, strb=0x0)
+    assert model.reg_read(0x008) == (4, OKAY)
+    assert not model.irq
+    model.reg_write(0x00C, 0xFFFFFFFF)
+    assert model.reg_read(0x00C) == (7, OKAY)
+    assert model.irq
+    model.reg_write(0x00C, 0, strb=0x2)
+    assert model.reg_read(0x00C) == (7, OKAY)
+    model.reg_write(0x00C, 3)
+    assert not model.irq
+    model.reg_write(0x00C, 4)
+    model.reg_write(0x008, 4, strb=0x0)
+    assert model.reg_read(0x008) == (0, OKAY)
+    assert not model.irq
+
+
+def test_point_dropped_and_resets():
+    model = RastModel()
+    drop = point_word_raw(160, 160, f32_bits(4.0), 0, WHITE)
+    model.reg_write(0x00C, 4)
+    model.link(drop)
+    model.core_reset()
+    assert model.reg_read(0x008) == (4, OKAY)
+    assert model.reg_read(0x00C) == (4, OKAY)
+    assert model.irq
+    model.reg_reset_assert()
+    assert model.reg_read(0x008) == (0, OKAY)
+    assert model.reg_read(0x00C) == (0, OKAY)
+    model.link(drop)
+    model.reg_reset_release()
+    assert model.reg_read(0x008) == (0, OKAY)
+    assert model.reg_read(0x084) == (1, OKAY)
+    model.link(drop)
+    assert model.reg_read(0x008) == (4, OKAY)
+    assert model.reg_read(0x084) == (2, OKAY)
+
+
 # ==========================================================================
 # Sustained workload
 # ==========================================================================
