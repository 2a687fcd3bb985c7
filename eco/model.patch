--- a/model/bse_model.py
+++ b/model/bse_model.py
@@ -298,7 +298,8 @@
 REG_VSUM           = 0x38
 REG_RSUM           = 0x3C
 
-VERSION = 0x01
+# INFO.version of revision 2 (release 1.4)
+VERSION = 0x02
 
 # writable coefficient registers and their stored bits
 WRITE_MASKS = {
@@ -356,6 +357,7 @@
         self.dropped_frames = 0
         self.packet_errors = 0
         self.dac_overflow = 0
+        self.overrun = 0
         self.string_currents = [0] * STRINGS_MAX
         self.vsum = [0] * STRINGS_MAX
         self.rsum = [0] * STRINGS_MAX
@@ -441,6 +443,16 @@
         value = self.vsum[string]
         return min(value, (1 << 24) - 1) | (int(active) << 24) | (int(value >= 1 << 24) << 25)
 
+    def busy_strobe(self):
+        """Strobe sampled while a step is in progress, an overrun while run = 1.
+
+        The flag is set even when OVERRUN_COUNT is already saturated.
+        """
+        if not self.run:
+            return
+        self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
+        self.overrun = 1
+
     # ------------------------------------------------------------------
     # Host packets
     # ------------------------------------------------------------------
@@ -522,6 +534,7 @@
                 self.dropped_frames = 0
                 self.packet_errors = 0
                 self.dac_overflow = 0
+                self.overrun = 0
         elif address in WRITE_MASKS:
             self.registers[address] = data & WRITE_MASKS[address]
         else:
@@ -532,7 +545,7 @@
         if address == REG_CONTROL:
             return self.run
         if address == REG_STATUS:
-            return (self.dac_overflow << 1) | (self.run << 2)
+            return (self.dac_overflow << 1) | (self.run << 2) | (self.overrun << 3)
         if address == REG_OVERRUN_COUNT:
             return self.overrun_count
         if address == REG_DROPPED_FRAMES:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -174,5 +174,75 @@
         self.assertEqual(self.engine.packet_errors, 2)
 
 
+class OverrunFlag(unittest.TestCase):
+    """STATUS.overrun and INFO.version of revision 2."""
+
+    def setUp(self):
+        self.engine = model.Engine()
+
+    def write(self, address, data):
+        self.engine.host_packet([(model.header(model.OP_REG_WRITE, 0, address), 0), (data, 1)])
+
+    def read(self, address):
+        response = self.engine.host_packet([(model.header(model.OP_REG_READ, 0, address), 1)])
+        self.assertEqual(response[0], (model.header(model.OP_REG_READ, 0, address), 0))
+        return response[1][0]
+
+    def test_version(self):
+        self.assertEqual(self.read(model.REG_INFO), 0x0206)
+
+    def test_set_by_overrun(self):
+        self.write(model.REG_CONTROL, 1)
+        self.assertEqual(self.read(model.REG_STATUS), 0x4)
+        self.engine.busy_strobe()
+        self.assertEqual(self.read(model.REG_STATUS), 0xC)
+        self.assertEqual(self.read(model.REG_OVERRUN_COUNT), 1)
+
+    def test_not_set_with_run_cleared(self):
+        self.engine.busy_strobe()
+        self.assertEqual(self.read(model.REG_STATUS), 0x0)
+        self.assertEqual(self.read(model.REG_OVERRUN_COUNT), 0)
+
+    def test_sticky(self):
+        self.write(model.REG_CONTROL, 1)
+        self.engine.busy_strobe()
+        self.engine.step()
+        self.write(model.REG_CONTROL, 0)
+        self.engine.step()
+        self.write(model.REG_AMBIENT, 0x123)
+        self.assertEqual(self.read(model.REG_STATUS), 0x8)
+
+    def test_clear(self):
+        self.write(model.REG_CONTROL, 1)
+        self.engine.busy_strobe()
+        self.engine.busy_strobe()
+        self.write(model.REG_CONTROL, 3)
+        self.assertEqual(self.read(model.REG_STATUS), 0x4)
+        self.assertEqual(self.read(model.REG_OVERRUN_COUNT), 0)
+        self.engine.busy_strobe()
+        self.assertEqual(self.read(model.REG_STATUS), 0xC)
+        self.assertEqual(self.read(model.REG_OVERRUN_COUNT), 1)
+
+    def test_write_without_clear_keeps(self):
+        self.write(model.REG_CONTROL, 1)
+        self.engine.busy_strobe()
+        self.write(model.REG_CONTROL, 0)
+        self.assertEqual(self.read(model.REG_STATUS), 0x8)
+
+    def test_set_when_saturated(self):
+        self.write(model.REG_CONTROL, 1)
+        self.engine.overrun_count = 0xFFFF
+        self.engine.busy_strobe()
+        self.assertEqual(self.read(model.REG_OVERRUN_COUNT), 0xFFFF)
+        self.assertEqual(self.read(model.REG_STATUS), 0xC)
+
+    def test_core_reset(self):
+        self.write(model.REG_CONTROL, 1)
+        self.engine.busy_strobe()
+        self.engine.reset()
+        self.assertEqual(self.read(model.REG_STATUS), 0x0)
+        self.assertEqual(self.read(model.REG_INFO), 0x0206)
+
+
 if __name__ == "__main__":
     unittest.main()
