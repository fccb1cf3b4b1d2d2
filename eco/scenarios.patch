--- a/design.json
+++ b/design.json
@@ -42,7 +42,7 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=escapes", "+test=blocks", "+test=tracker",
                  "+test=core_reset", "+test=fabric_reset", "+test=reg_reset", "+test=reset_min",
-                 "+test=config", "+test=line_errors"]
+                 "+test=config", "+test=line_errors", "+test=missing_rule", "+test=missing_resets"]
   },
   "spec": "doc/plan.rst",
   "model": "model/fpn_model.py",
--- a/model/generate.py
+++ b/model/generate.py
@@ -8,7 +8,7 @@ from pathlib import Path
 import numpy as np
 
 from model import fpn_model
-from model.fpn_model import REG_COMMIT, ST_PRIMED, ConfigSet
+from model.fpn_model import REG_COMMIT, ST_MAP_MISSING, ST_PRIMED, ConfigSet
 from model.mapcodec import LANES, MAP_FIFO_DEPTH, MAX_GROUPS, VALUES_PER_LINE
 from model.scenario import LINE_GAP, Scenario
 
@@ -834,6 +834,199 @@ def line_errors():
     return scenario
 
 
+# Revision 02: a line without a map counts only with correction on
+
+OFF_CONFIG = replace_config(BASE_CONFIG, correct_en=0)
+
+# Commits swept across line starts. The sweep's lines are short, so that ten
+# of them fit in the case, and each waits SWEEP_WAIT cycles for the previous
+# commit to finish. With COMMIT_LEAD the core took the ten commits from 6
+# cycles before to 3 cycles after their lines' first cycles in the revision 02
+# RTL, so the sweep must be checked again if the crossing's latency changes.
+SWEEP_BEATS = 128
+SWEEP_WAIT = 300
+SWEEP_IDLE = 134
+COMMIT_LEAD = 112
+
+
+def mapped_line(scenario, **args):
+    beats = args.pop("beats", VALUES_PER_LINE)
+    scenario.line(raw=scenario.scene(beats, 68), **args)
+
+
+def ob_line(scenario, frame_start=True):
+    scenario.line(raw=scenario.ob_level(VALUES_PER_LINE, 68), ob=True, frame_start=frame_start)
+
+
+def clear_status_bits(scenario, bits):
+    """W1C of some STATUS bits, then STATUS read back."""
+    scenario.command("wr", "040", f"{bits:x}")
+    scenario.sticky &= ~bits
+    expected = scenario.sticky | (ST_PRIMED if scenario.tracker.primed else 0)
+    scenario.command("rd", "040", f"{expected:x}", "7f")
+
+
+def commit_at_line_starts(scenario, config, count, beats=VALUES_PER_LINE, idle=SWEEP_IDLE):
+    """Mapped lines, each with a COMMIT of the staged config timed to reach the core as the line starts.
+
+    The lines start a core cycle later each against the register clock, so
+    over ten lines the copy in the core lands once in the first cycle of a
+    line. Whichever cycle it lands in, the set waits for the next frame start.
+    """
+    for step in range(count):
+        if step:
+            scenario.pixel.append(f"i {SWEEP_WAIT}")
+        scenario.command("wp", scenario.pixel_event())
+        scenario.command("dly", COMMIT_LEAD)
+        scenario.command("wr", f"{REG_COMMIT:03x}", 1)
+        scenario.command("poll", f"{REG_COMMIT:03x}", 1, 0, 40)
+        scenario.pending = config
+        mapped_line(scenario, beats=beats, idle=idle)
+
+
+def missing_rule():
+    scenario = Scenario("missing_rule", 111, "MAP_MISSING and MISSING_COUNT only for lines with correction on: "
+                        "no map with correction off, commits that turn it on and off, W1C, a held block")
+
+    # Correction off and no map streamed
+    scenario.start(OFF_CONFIG)
+    for _ in range(3):
+        mapped_line(scenario, frame_start=True)
+    scenario.check_status()
+    scenario.command("rd", f"{fpn_model.REG_ID:03x}", ID_TEXT, "ffffffff")
+
+    # On from a frame start on a mapped line, which counts, and so does the next
+    scenario.sync()
+    scenario.commit(BASE_CONFIG)
+    scenario.idle(800)
+    mapped_line(scenario, frame_start=True)
+    scenario.check_status(clear=False)
+    mapped_line(scenario)
+    scenario.check_status(clear=False)
+    clear_status_bits(scenario, 0x3F & ~ST_MAP_MISSING)
+    clear_status_bits(scenario, ST_MAP_MISSING)
+
+    # Still on, so the next line sets it again. The off set is committed as line 1
+    # starts, which begins two cycles early to meet the commit's landing cycle.
+    scenario.write_config(OFF_CONFIG)
+    ob_line(scenario)
+    mapped_line(scenario)
+    commit_at_line_starts(scenario, OFF_CONFIG, 1, idle=SWEEP_IDLE - 2)
+    scenario.check_status()
+
+    # Off from a frame start on an OB row, while the on set is committed at ten line starts
+    scenario.write_config(BASE_CONFIG)
+    ob_line(scenario)
+    commit_at_line_starts(scenario, BASE_CONFIG, 10, beats=SWEEP_BEATS)
+    ob_line(scenario, frame_start=False)
+    scenario.check_status()
+
+    # On from a frame start on an OB row
+    ob_line(scenario)
+    mapped_line(scenario)
+    scenario.check_status()
+
+    # Correction off while the marked block arrives after line 0 has started. The
+    # block is held, and the next frame, with correction on, takes it for line 0
+    # and the block behind it for line 1.
+    scenario.sync()
+    scenario.commit(OFF_CONFIG)
+    scenario.idle(800)
+    late = scenario.trigger_later()
+    scenario.map_wait(late)
+    first = scenario.seq
+    scenario.send_block(scenario.block_for(0, maps=quiet_maps(130, 0.6, 0.6)), due=first + 1)
+    scenario.send_block(scenario.block_for(1, maps=quiet_maps(131, 0.6, 0.6)), due=first + 3)
+    mapped_line(scenario, frame_start=True, mark_beat=10)
+    mapped_line(scenario)
+    scenario.command("wp", scenario.last_mark)
+    scenario.command("trig", late)
+    scenario.commit(BASE_CONFIG)
+    scenario.check_status()
+    mapped_line(scenario, frame_start=True)
+    mapped_line(scenario)
+    scenario.check_status()
+    return scenario
+
+
+def missing_resets():
+    scenario = Scenario("missing_resets", 121, "core, fabric and register resets alone in mid-line with correction "
+                        "off and on, each followed by reads in the first register cycle after it")
+    lines = 2
+    identity = ("rd", f"{fpn_model.REG_ID:03x}", ID_TEXT, "ffffffff")
+
+    def missing_bit(value):
+        return ("rd", "040", f"{value * ST_MAP_MISSING:x}", f"{ST_MAP_MISSING:x}")
+
+    def commit_words(config):
+        words = [("wrw", f"{address:03x}", f"{value:x}", 0) for address, value in config.registers().items()]
+        return words + [("wrw", f"{REG_COMMIT:03x}", 1, 0), ("poll", f"{REG_COMMIT:03x}", 1, 0, 40)]
+
+    def send_two_frames(trigger):
+        scenario.map_wait(trigger)
+        send_frame_blocks(scenario, scenario.seq + lines, lines)
+        send_frame_blocks(scenario, scenario.seq + 2 * lines, lines)
+
+    def cut(core=0, fabric=0, register=0, words=()):
+        return {"cut": (300, core, fabric, register, list(words))}
+
+    scenario.start(OFF_CONFIG)
+    frame(scenario, [{}], ob_rows=0)
+    scenario.check_status()
+
+    # Correction off, no map. The core reset brings back the reset set, so the off set is committed again.
+    frame(scenario, [cut(core=30, words=[("dly", 31), identity, missing_bit(0)] + commit_words(OFF_CONFIG)), {}])
+    scenario.writes_may_wait = False
+    scenario.pending = OFF_CONFIG
+    scenario.staged = OFF_CONFIG
+    frame(scenario, [{}], ob_rows=0)
+    scenario.check_status()
+
+    # The register reset leaves the core's set alone; the maps for the next two frames start meanwhile
+    maps_off = scenario.trigger_later()
+    send_two_frames(maps_off)
+    frame(scenario, [cut(register=30, words=[("dly", 31), ("rdr",) + identity[1:], missing_bit(0)]), {"mark_beat": 10}])
+    scenario.command("wp", scenario.last_mark)
+    scenario.command("trig", maps_off)
+    scenario.check_status()
+
+    # Correction off with maps: the line after the fabric reset gets none
+    frame(scenario, [cut(fabric=20, words=[("dly", 21), identity, missing_bit(0)]), {}])
+    scenario.check_status()
+    frame(scenario, [{}] * lines)
+    scenario.check_status()
+
+    # Correction on, no map
+    scenario.sync()
+    scenario.commit(BASE_CONFIG)
+    scenario.idle(800)
+    frame(scenario, [{}], ob_rows=0)
+    scenario.check_status(clear=False)
+
+    # The core reset keeps STATUS, clears the counters and brings back the reset set, which
+    # corrects. A staged write right after it waits for the configuration crossing.
+    staged_write = ("wrw", "004", f"{BASE_CONFIG.ctrl:x}", 0)
+    frame(scenario, [cut(core=30, words=[("dly", 31), staged_write, identity, missing_bit(1)]), {}])
+    scenario.check_status(clear=False)
+    frame(scenario, [{}])
+    scenario.check_status()
+
+    # The register reset clears STATUS, the next line without a map sets it again, and the count goes on
+    maps_on = scenario.trigger_later()
+    send_two_frames(maps_on)
+    frame(scenario, [cut(register=30, words=[("dly", 31), ("rdr",) + identity[1:], missing_bit(0)]), {"mark_beat": 10}])
+    scenario.command("wp", scenario.last_mark)
+    scenario.command("trig", maps_on)
+    scenario.check_status()
+
+    # Correction on with maps: the line after the fabric reset gets none and counts
+    frame(scenario, [cut(fabric=20, words=[("dly", 21), identity, missing_bit(0)]), {}])
+    scenario.check_status()
+    frame(scenario, [{}] * lines)
+    scenario.check_status()
+    return scenario
+
+
 TESTS = {
     "workload": workload,
     "escapes": lambda: escapes(DEPTH[0]),
@@ -845,6 +1038,8 @@ TESTS = {
     "reset_min": reset_min,
     "config": config,
     "line_errors": line_errors,
+    "missing_rule": missing_rule,
+    "missing_resets": missing_resets,
 }
 
 
