--- a/model/fpn_model.py	2026-12-26 19:23:00.000000000 +0000
+++ b/model/fpn_model.py	2026-12-26 19:59:00.914833584 +0000
@@ -8,7 +8,7 @@
 
 LATENCY = 9
 COLUMNS = LANES * VALUES_PER_LINE
-ID_VALUE = 0x4650_4E02
+ID_VALUE = 0x4650_4E03
 
 # Register addresses
 REG_ID = 0x000
@@ -126,6 +126,54 @@
         return replace(self, **{names[address]: value & ((1 << width) - 1)})
 
 
+class StagedSet:
+    """The staged set on reg_clk and the commit whose acknowledge has not yet come back.
+
+    TRACK_RESTART clears in the staged set when the core's acknowledge of a copy
+    reaches the register side. A staged write held on busy completes in that
+    cycle or later, so the model applies the clear first and the written value
+    stands.
+    """
+
+    def __init__(self):
+        self.register_reset()
+
+    def register_reset(self):
+        self.config = ConfigSet()
+        self.in_flight = None
+
+    def core_reset(self):
+        # The reset cuts off a commit whose acknowledge is still out, which then clears nothing.
+        self.in_flight = None
+
+    def write(self, address, value):
+        if address == REG_COMMIT:
+            if value & 1:
+                self.commit()
+            return
+        if address not in self.config.registers():
+            return
+        self.acknowledge()
+        self.config = self.config.with_register(address, value)
+
+    def commit(self):
+        """COMMIT written: returns the set that the core will copy."""
+        self.acknowledge()
+        self.in_flight = self.config
+        return self.in_flight
+
+    def acknowledge(self):
+        """The acknowledge of the copy reaches reg_clk, and COMMIT reads 0."""
+        if self.in_flight is not None:
+            self.config = replace(self.config, track_restart=0)
+            self.in_flight = None
+
+    def read(self, address):
+        if address == REG_CTRL and self.in_flight is not None:
+            raise ValueError("CTRL read while a commit is in flight, so TRACK_RESTART may read either value")
+        return self.config.registers()[address]
+
+
 # Black tracker
 
 def lfsr_seed(lane):
