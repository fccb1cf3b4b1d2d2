--- a/model/fpn_model.py
+++ b/model/fpn_model.py
@@ -8,7 +8,7 @@ from model.mapcodec import LANES, VALUES_PER_LINE, block_is_valid, decode_block
 
 LATENCY = 9
 COLUMNS = LANES * VALUES_PER_LINE
-ID_VALUE = 0x4650_4E01
+ID_VALUE = 0x4650_4E02
 
 # Register addresses
 REG_ID = 0x000
@@ -300,8 +300,12 @@ class FrameControl:
         self.next_line = 0
         self.select()
 
-    def mapped_line_start(self, events):
-        """Return the block used by the mapped line that starts now, or None."""
+    def mapped_line_start(self, events, correct_en):
+        """Return the block used by the mapped line that starts now, or None.
+
+        A missing map is an event only when the line runs with correction on.
+        The queue is flushed and released in the same way either way.
+        """
         if not self.frame_seen:
             return None
         line = self.next_line
@@ -310,7 +314,8 @@ class FrameControl:
         if chosen is not None and ((chosen.mark and line == 0) or
                                    (not chosen.mark and chosen.index == line)):
             return chosen
-        events.add(ST_MAP_MISSING)
+        if correct_en:
+            events.add(ST_MAP_MISSING)
         if chosen is not None and not chosen.mark:
             self.selected = None
         return None
--- a/model/generate.py
+++ b/model/generate.py
@@ -20,6 +20,8 @@ import regmap  # noqa: E402
 # MAP_FIFO_DEPTH of the RTL, which the escapes run is written for
 DEPTH = [MAP_FIFO_DEPTH]
 
+ID_TEXT = f"{fpn_model.ID_VALUE:08x}"
+
 BASE_CONFIG = ConfigSet(black_base=60, black_default=64, track_shift=4, exposure=0x1400,
                         temp=40, tref=0, tdouble=112)
 
@@ -411,7 +413,7 @@ def core_reset():
     scenario.idle(800)
     frame(scenario, [{}] * 2)
     scenario.sync()
-    scenario.reset_between_frames(200, [("rd", "000", "46504e01", "ffffffff"), ("wr", "040", "3f"),
+    scenario.reset_between_frames(200, [("rd", "000", ID_TEXT, "ffffffff"), ("wr", "040", "3f"),
                                         ("dly", 400)])
     scenario.idle(900)
     frame(scenario, [{}] * 2)
@@ -425,7 +427,7 @@ def fabric_reset():
     scenario.start(BASE_CONFIG)
     frame(scenario, [{}] * 2)
     scenario.check_status()
-    release_read = [("dly", 38), ("rd", "000", "46504e01", "ffffffff")]
+    release_read = [("dly", 38), ("rd", "000", ID_TEXT, "ffffffff")]
     frame(scenario, [{}, {"cut": (300, 0, 40, 0, release_read)}, {}, {}])
 
     # lines after the reset have unspecified pixels; count from here
@@ -459,7 +461,7 @@ def reg_reset():
     frame(scenario, [{}] * lines)
     scenario.check_status()
 
-    reads = [("rdr", "000", "46504e01", "ffffffff")]
+    reads = [("rdr", "000", ID_TEXT, "ffffffff")]
     for address, value in ConfigSet().registers().items():
         reads.append(("rd", f"{address:03x}", f"{value:x}", "ffffffff"))
     reads += [("rd", "030", 0, 1), ("dly", 300), ("rd", "040", "40", "7f"), ("rd", "048", 2, "ffffffff"),
@@ -527,7 +529,7 @@ def reset_min():
     frame(scenario, [{}] * lines)
     frame(scenario, [{"cut": (100, 30, 0, 0, None)}, {}])
     frame(scenario, [{"cut": (100, 0, 5, 0, None)}, {}])
-    frame(scenario, [{"cut": (300, 0, 0, 30, [("rdr", "000", "46504e01", "ffffffff")])}, {}])
+    frame(scenario, [{"cut": (300, 0, 0, 30, [("rdr", "000", ID_TEXT, "ffffffff")])}, {}])
 
     # COMMIT handshake: a core or register reset at each step of the transfer
     gate = scenario.trigger_later()
@@ -631,6 +633,9 @@ def register_map():
                 raise ValueError(f"event bit {item.name} {item.bits} is not the model's")
     if sorted(staged) != [register.address for register in registers if register.mask_of("RW")]:
         raise ValueError("the staged registers of the table and of the model differ")
+    identity = next(register for register in registers if register.address == fpn_model.REG_ID)
+    if identity.reset != fpn_model.ID_VALUE:
+        raise ValueError(f"ID resets to {identity.reset:#010x} in the table, {fpn_model.ID_VALUE:#010x} in the model")
     return registers
 
 
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -375,7 +375,11 @@ class Scenario:
             used = None
         else:
             events_now = set()
-            used = self.frame_control.mapped_line_start(events_now)
+            used = self.frame_control.mapped_line_start(events_now, self.active.correct_en)
+            if (used is None and self.either_set is not None
+                    and self.either_set.correct_en != self.active.correct_en):
+                raise ValueError(f"{self.name}: a line without a map may run with either set, "
+                                 "and only one of them counts it")
             if ST_MAP_MISSING in events_now:
                 self.sticky |= ST_MAP_MISSING
                 self.missing += 1
