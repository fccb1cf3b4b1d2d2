--- a/model/scenario.py	2026-12-26 19:23:00.000000000 +0000
+++ b/model/scenario.py	2026-12-26 20:14:57.643957422 +0000
@@ -13,8 +13,8 @@
 from model.fpn_model import (REG_ACTIVE_SCALE, REG_COMMIT, REG_MISSING_COUNT,
                              REG_STATUS, REG_UNDERRUN_COUNT, REG_FRAME_COUNT,
                              ST_BLACK_SAT, ST_LINE_ERROR, ST_MAP_MISSING, ST_PRIMED,
-                             ST_SCALE_SAT, ST_UNDERRUN, ConfigSet, FrameControl, Tracker,
-                             correct_beats, map_arrays)
+                             ST_SCALE_SAT, ST_UNDERRUN, ConfigSet, FrameControl, StagedSet,
+                             Tracker, correct_beats, map_arrays)
 from model.mapcodec import LANES, VALUES_PER_LINE, Block, encode_block
 
 # Check modes of pixels.txt, read by the bench
@@ -67,7 +67,7 @@
         self.frame_control = FrameControl()
         self.tracker = Tracker()
         self.active = ConfigSet()
-        self.staged = ConfigSet()
+        self.registers = StagedSet()
         self.pending = None
         self.either_set = None
         self.uncertain = None
@@ -75,6 +75,7 @@
         self.underruns = 0
         self.frames = 0
         self.missing = 0
+        self.restarts = 0
         self.seq = 0
         self.next_pixel_event = 0
         self.next_trigger = 1
@@ -94,6 +95,16 @@
         self.line_in_frame = -1
         self.last_mark = None
 
+    @property
+    def staged(self):
+        return self.registers.config
+
+    @staged.setter
+    def staged(self, config):
+        # A test that drives its own writes and commit sets the staged set once it has polled COMMIT.
+        self.registers.config = config
+        self.registers.in_flight = None
+
     # Map content
 
     def line_maps(self, index):
@@ -216,26 +227,37 @@
         registers = config.registers()
         for address in address_list or registers:
             self.write(address, registers[address])
-        self.staged = config
 
-    def write(self, address, value):
-        """A write; the first staged write after a reset may wait for the crossing."""
-        if self.writes_may_wait:
-            self.command("wrw", f"{address:03x}", f"{value:x}", 0)
+    def write(self, address, value, wait=None):
+        """A write; the first staged write after a reset may wait for the crossing.
+
+        wait: the write must be held on busy for at least this many cycles.
+        """
+        if wait is not None or self.writes_may_wait:
+            self.command("wrw", f"{address:03x}", f"{value:x}", wait or 0)
             self.writes_may_wait = False
         else:
             self.command("wr", f"{address:03x}", f"{value:x}")
+        self.registers.write(address, value)
 
-    def commit(self, config, poll=True):
-        """Write the staged set and commit it; it becomes active at the next frame start."""
-        self.write_config(config)
+    def commit(self, config, poll=True, address_list=None):
+        """Write the staged set, or only the registers listed, and commit it.
+
+        The set becomes active at the next frame start.
+        """
+        self.write_config(config, address_list)
         self.write(REG_COMMIT, 1)
+        self.pending = self.registers.in_flight
         if poll:
             self.command("poll", f"{REG_COMMIT:03x}", 1, 0, 40)
-        self.pending = config
-        if config.scale_saturated:
+            self.registers.acknowledge()
+        if self.pending.scale_saturated:
             self.sticky |= ST_SCALE_SAT
 
+    def read_staged(self, address):
+        value = self.registers.read(address)
+        self.command("rd", f"{address:03x}", f"{value:x}", "ffffffff")
+
     def start(self, config=None, reset=True, go=True):
         """Reset all domains, load a configuration and let the streams go."""
         if reset:
@@ -273,6 +295,7 @@
 
     def model_core_reset(self):
         self.frame_control.core_reset()
+        self.registers.core_reset()
         self.writes_may_wait = True
         self.tracker = Tracker()
         self.active = ConfigSet()
@@ -289,7 +312,7 @@
 
     def model_reg_reset(self):
         self.writes_may_wait = True
-        self.staged = ConfigSet()
+        self.registers.register_reset()
         self.sticky = 0
 
     # Pixel data
@@ -480,6 +503,7 @@
             self.pending = None
             if self.active.track_restart:
                 self.tracker.restart()
+                self.restarts += 1
         self.frame_control.frame_start()
         self.frames += 1
         self.after_fabric_reset = False
--- a/model/generate.py	2026-12-26 19:23:00.000000000 +0000
+++ b/model/generate.py	2026-12-26 20:56:56.954973297 +0000
@@ -8,7 +8,8 @@
 import numpy as np
 
 from model import fpn_model
-from model.fpn_model import REG_COMMIT, ST_MAP_MISSING, ST_PRIMED, ConfigSet
+from model.fpn_model import (REG_BLACK_BASE, REG_COMMIT, REG_CTRL, REG_EXPOSURE, ST_MAP_MISSING,
+                             ST_PRIMED, ConfigSet)
 from model.mapcodec import LANES, MAP_FIFO_DEPTH, MAX_GROUPS, VALUES_PER_LINE
 from model.scenario import LINE_GAP, Scenario
 
@@ -639,12 +640,12 @@
     return registers
 
 
-def after_write(register, current, value):
-    """What a register reads after a write of value, its CMD fields idle."""
+def after_write(register, current, value, staged):
+    """What a register reads after a write of value, its CMD fields idle and its RW fields as staged."""
     result = 0
     for item in register.fields:
         if item.access == "RW":
-            result |= value & item.mask
+            result |= staged.registers().get(register.address, 0) & item.mask
         elif item.access == "W1C":
             result |= current & item.mask & ~value
         elif item.access == "RO":
@@ -715,7 +716,7 @@
         for index, register in enumerate(writable):
             value = 0xFFFFFFFF if round_number == 0 else (0x9E3779B9 * (index + 1)) & 0xFFFFFFFF
             write_register(scenario, register, value)
-            current[register.address] = after_write(register, current[register.address], value)
+            current[register.address] = after_write(register, current[register.address], value, scenario.staged)
         for register in registers:
             read_word(scenario, register.address, current[register.address])
 
@@ -1027,6 +1028,108 @@
     return scenario
 
 
+# Revision 03: TRACK_RESTART acts once
+
+# temp - tref = -18 TDOUBLE, so the scale's shift step runs its longest (30 cycles)
+SLOW_SCALE_TEMP = -18 * 112
+
+
+def track_restart_once():
+    scenario = Scenario("track_restart_once", 131, "TRACK_RESTART acts once: two commits after a restart, a CTRL "
+                        "write held until the bit clears, a commit lost to a core reset, a register reset, an "
+                        "EXPOSURE write in the clear cycle, a restart replaced before its frame, the bit written again")
+
+    def next_frame(level):
+        scenario.command("dly", 100)
+        go = scenario.trigger()
+        scenario.pixel_wait(go)
+        frame(scenario, [{}], ob_level=level, noise=2, black=level)
+
+    def commit_then_frame(config, level, address_list=None):
+        scenario.sync()
+        scenario.commit(config, address_list=address_list)
+        scenario.read_staged(REG_CTRL)
+        next_frame(level)
+
+    def expect_restarts(count):
+        if scenario.restarts != count:
+            raise ValueError(f"track_restart_once: {scenario.restarts} tracker restarts, expected {count}")
+
+    # No maps are streamed, so every line corrects with the tracked black alone. The OB level
+    # moves at every frame, so a restart shows as the tracker taking the new level at once.
+    scenario.start(BASE_CONFIG)
+    frame(scenario, [{}], ob_level=68, noise=2)
+
+    # One restart, then two commits of a new EXPOSURE alone, which must not restart
+    commit_then_frame(replace_config(BASE_CONFIG, track_restart=1), 110)
+    for step, level in enumerate((80, 140)):
+        changed = replace_config(scenario.staged, exposure=0x1400 + 0x200 * (step + 1))
+        commit_then_frame(changed, level, address_list=[REG_EXPOSURE])
+    expect_restarts(1)
+    scenario.check_status()
+
+    # A CTRL write held on busy completes in the cycle in which the bit clears, and its value stands
+    scenario.sync()
+    slow = replace_config(BASE_CONFIG, temp=SLOW_SCALE_TEMP, track_restart=1)
+    scenario.commit(slow, poll=False)
+    scenario.write(REG_CTRL, slow.ctrl, wait=2)
+    scenario.read_staged(REG_CTRL)
+
+    # The next commit carries the bit again and clears it under another such write. The commit
+    # after that waits for the previous set's scale, and the core reset that starts 20 ns after
+    # its write is requested cuts it off before the copy, so the bit stays.
+    scenario.write(REG_COMMIT, 1)
+    scenario.write(REG_CTRL, slow.ctrl, wait=2)
+    scenario.command("rstbg", 20, 30, 0, 0)
+    scenario.command("wrb", f"{REG_COMMIT:03x}", 1, 0)
+    scenario.registers.commit()
+    scenario.model_core_reset()
+    scenario.command("dly", 100)
+    scenario.command("rd", f"{REG_COMMIT:03x}", 0, 1)
+    scenario.read_staged(REG_CTRL)
+
+    # A register reset returns the bit to 0
+    scenario.command("rst", 0, 0, 30)
+    scenario.model_reg_reset()
+    scenario.command("dly", 60)
+    scenario.read_staged(REG_CTRL)
+    scenario.command("rd", f"{fpn_model.REG_ID:03x}", ID_TEXT, "ffffffff")
+
+    # The tracker starts afresh after the core reset
+    scenario.commit(BASE_CONFIG)
+    scenario.read_staged(REG_CTRL)
+    next_frame(90)
+
+    # An EXPOSURE write held behind a commit with the bit completes in the clear cycle. The bit
+    # clears all the same, so that set restarts the tracker and the commit after it does not.
+    scenario.sync()
+    scenario.commit(replace_config(scenario.staged, track_restart=1), poll=False, address_list=[REG_CTRL])
+    scenario.write(REG_EXPOSURE, 0x1500, wait=2)
+    scenario.command("rd", f"{REG_COMMIT:03x}", 0, 1)
+    scenario.read_staged(REG_CTRL)
+    scenario.read_staged(REG_EXPOSURE)
+    next_frame(130)
+    commit_then_frame(replace_config(scenario.staged, exposure=0x1700), 75, address_list=[REG_EXPOSURE])
+    expect_restarts(2)
+
+    # Two commits while the pixel stream waits for its trigger, so no frame start falls between
+    # them. The later set, a new BLACK_BASE with the bit cleared, replaces one that carries it,
+    # and that restart never happens.
+    scenario.sync()
+    scenario.commit(replace_config(scenario.staged, track_restart=1), address_list=[REG_CTRL])
+    scenario.read_staged(REG_CTRL)
+    commit_then_frame(replace_config(scenario.staged, black_base=52), 160, address_list=[REG_BLACK_BASE])
+    expect_restarts(2)
+    if scenario.active.black_base != 52:
+        raise ValueError("track_restart_once: the later of two commits is not the active set")
+
+    # The bit written again restarts the tracker at the frame start of its set
+    commit_then_frame(replace_config(scenario.staged, track_restart=1), 70, address_list=[REG_CTRL])
+    expect_restarts(3)
+    scenario.check_status()
+    return scenario
+
+
 TESTS = {
     "workload": workload,
     "escapes": lambda: escapes(DEPTH[0]),
@@ -1040,6 +1143,7 @@
     "line_errors": line_errors,
     "missing_rule": missing_rule,
     "missing_resets": missing_resets,
+    "track_restart_once": track_restart_once,
 }
 
 
