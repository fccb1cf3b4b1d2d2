--- a/doc/interface.rst	2026-12-26 20:50:57.777937621 +0000
+++ b/doc/interface.rst	2026-12-26 20:51:07.993012987 +0000
@@ -254,6 +254,7 @@
    * - RW
      - Read-write and staged. A write goes to the staged set and reads back
        as written, and the core takes the staged set only at a commit.
+       CTRL.TRACK_RESTART also clears itself after a commit.
    * - W1C
      - Sticky event bit, set by the core. Writing 1 clears it and writing 0
        leaves it.
@@ -284,7 +285,7 @@
      - ID
      - [31:0]
      - RO
-     - 0x4650_4E02
+     - 0x4650_4E03
      - identifies the block and its revision
    * - 0x004
      - CTRL
@@ -307,7 +308,7 @@
      - RW
      - 0
      - restart the tracker at the frame start at which the set becomes
-       active
+       active, cleared once the core has copied the set
    * - 0x008
      - BLACK_BASE
      - BLACK_BASE
@@ -448,12 +449,14 @@
 a core reset, with scale 0x1000.
 
 The same map is delivered as a CSV file (fpn_corrector_regs.csv) and a C
-header (fpn_corrector_regs.h) in doc/regmap, for revision 02, the RTL's.
-``scripts/regmap.py`` writes both from the table above, and with
-``--revision 01`` from the rows of the Revisions section for the older
-revision. ``make regmap`` rebuilds the views of the RTL (revision 02) in
-build/regmap, and the sign-off compares the rebuilt files with those in
-doc/regmap.
+header (fpn_corrector_regs.h) for each of the two latest revisions, in
+doc/regmap for revision 02, the RTL of release 2.0, and in eco/regmap for
+revision 03, the RTL after the ECO patch. ``scripts/regmap.py`` writes both
+from the table above, and with ``--revision 02`` or ``--revision 01`` from the
+rows of the Revisions section for an older revision. ``make regmap`` rebuilds
+revision 02's views in build/regmap from the sources, and the ECO's build
+writes revision 03's in build/eco/regmap from its patched copy. Each sign-off
+compares the rebuilt files with the committed ones.
 
 Configuration and commit
 ========================
@@ -467,10 +470,22 @@
 and its scale become the active set at the first frame start after the scale
 is ready. A second commit before that frame start replaces the pending set
 once the first scale has finished, and restarts the scale, so only the last
-set becomes active. ACTIVE_SCALE shows the scale once its set is active. A set with
-TRACK_RESTART = 1 restarts the tracker at the frame start at which it becomes
-active. The bit stays in the staged set, so every later commit restarts the
-tracker again until software clears it.
+set becomes active. ACTIVE_SCALE shows the scale once its set is active.
+
+A set with TRACK_RESTART = 1 restarts the tracker at the frame start at which
+it becomes active. The bit acts once. It clears itself in the staged set when
+the core's acknowledge of the copy reaches the register side, in the first
+reg_clk cycle in which COMMIT reads 0 after the copy. The copy keeps the bit,
+so that set still restarts the tracker, but later commits do not unless
+software writes the bit again. A read of CTRL after COMMIT has read 0
+therefore returns TRACK_RESTART = 0. For example, software that writes
+CTRL = 0x7, commits, and then commits a new EXPOSURE at every frame restarts
+the tracker once.
+
+Apart from a register reset, which returns the bit to 0 with the rest of the
+staged set, only a copy that the core made clears it. A commit that a core
+reset cuts off before its acknowledge reaches the register side leaves the
+bit as written, even though COMMIT reads 0 after the reset.
 
 Status and counters
 ===================
@@ -516,6 +531,19 @@
    * - a staged-register or COMMIT write while COMMIT is busy
      - the write waits without an acknowledge and completes after busy
        clears, so the set in flight is never changed
+   * - a CTRL write that completes in the cycle in which TRACK_RESTART
+       clears (a write that waited for the acknowledge of a copy completes
+       in that cycle)
+     - the written value stands, TRACK_RESTART included, so a restart
+       written while the previous commit crossed is kept for the next
+       commit. A write of any other register in that cycle does not stop
+       the bit from clearing, and a CTRL read that completes in that cycle
+       still returns the bit as written
+   * - a core reset asserted in the cycle in which COMMIT first reads 0
+       after a copy
+     - order is free: TRACK_RESTART may clear or stay as written. The
+       copied set is lost with the reset either way, so software commits
+       again as after any core reset
    * - a staged-register or COMMIT write while the core is in reset
      - the write waits until the register side has seen the core side out
        of reset, then completes, and a COMMIT proceeds normally
@@ -530,7 +558,11 @@
        start after the earlier set's scale is ready and before the core
        copies the later set (some 15 core_clk cycles after the later COMMIT
        write is acknowledged) takes the earlier set, and the later set
-       becomes active at the next frame start
+       becomes active at the next frame start. TRACK_RESTART of the earlier
+       set clears no later than the cycle in which the later COMMIT write
+       completes, so the later set carries the bit only if software wrote it again. If the
+       later set replaces an earlier one with TRACK_RESTART = 1, that
+       restart never happens
    * - a fill write and a decoder read in one map bank
      - never meet, because writes and reads have their own phases of the
        slot schedule
@@ -582,7 +614,10 @@
      - Clears the map store, block queue, decoders, FIFOs, lanes, tracker
        (unprimed, LFSRs at their seeds), frame state and counters, and
        returns the active set to its reset values. Any pending set and any
-       commit in flight are lost, and COMMIT busy clears. The fill and both
+       commit in flight are lost, and COMMIT busy clears. A lost commit
+       leaves TRACK_RESTART as written. A pending set whose copy was
+       acknowledged before the reset is lost too, and its TRACK_RESTART has
+       already cleared, so software writes the bit again. The fill and both
        register crossings are reset too, so map_tready is low. Registers and
        STATUS keep their values, and the counters read 0 from the first
        snapshot after the reset. Events of the last few core_clk cycles
@@ -656,25 +691,33 @@
 Revisions
 =========
 
-This document describes revision 02, which ID reports in its low byte.
-Revision 02 changes the rule for the missing-map event in frame control, on
-core_clk, and the ID value in the register block. It was first released in
-release 1.2, as an ECO on release 1.1's layout of revision 01, and is the RTL's
-own from release 2.0 on. Ports, timing budgets and every other rule are the same in both
-revisions.
+This document describes revision 03, which ID reports in its low byte.
+Revision 03 changes CTRL.TRACK_RESTART and the ID value, both in the register
+block on reg_clk. It is made as a metal-only ECO with the spare gates on
+release 2.0's final layout of revision 02, for release 2.1. Revision 02 changed the rule for
+the missing-map event in frame control, on core_clk, and the ID value in the
+register block. It was first released in release 1.2, as an ECO on release
+1.1's layout of revision 01, and is the RTL's own from release 2.0 on. Ports,
+timing budgets and every other rule are the same in all three revisions.
+
+In revisions 01 and 02, TRACK_RESTART stays in the staged set after a commit,
+so every later commit restarts the tracker again until software clears the
+bit. Software that commits a new set at every frame and leaves the bit at 1
+restarts the tracker at every frame. In revision 03 the bit clears itself
+once the core has copied the set that carries it (Configuration and commit).
 
 In revision 01 (releases 1.0 and 1.1), every mapped line that gets no map sets
-MAP_MISSING and counts in MISSING_COUNT, with correction on or off. In
-revision 02 (releases 1.2 and 2.0), only a mapped line that gets no map while
-correction is on for that line sets MAP_MISSING and counts.
+MAP_MISSING and counts in MISSING_COUNT, with correction on or off. From
+revision 02 (releases 1.2 and 2.0) on, only a mapped line that gets no map
+while correction is on for that line sets MAP_MISSING and counts.
 
-The other STATUS events keep their rule in both revisions. With correction
+The other STATUS events keep their rule in every revision. With correction
 off, a line without a map pops no value, so it raises no underrun, and
 LINE_ERROR, BLOCK_DROPPED, BLACK_SAT and SCALE_SAT do not depend on
 CORRECT_EN.
 
 The table below gives, for every revision, the fields whose reset value or
-description differ between revisions. The rows of revision 02 repeat the
+description differ between revisions. The rows of revision 03 repeat the
 Register map table, which is always the newest revision. The register map
 views of an older revision take that revision's rows in place of the
 Register map table's reset value and description.
@@ -697,6 +740,12 @@
      - identifies the block
    * - 01
      - 1.0 and 1.1
+     - CTRL
+     - TRACK_RESTART
+     - 0
+     - restart the tracker at the frame start at which the set becomes active
+   * - 01
+     - 1.0 and 1.1
      - STATUS
      - MAP_MISSING
      - 0
@@ -715,6 +764,12 @@
      - identifies the block and its revision
    * - 02
      - 1.2 and 2.0
+     - CTRL
+     - TRACK_RESTART
+     - 0
+     - restart the tracker at the frame start at which the set becomes active
+   * - 02
+     - 1.2 and 2.0
      - STATUS
      - MAP_MISSING
      - 0
@@ -724,4 +779,29 @@
      - MISSING_COUNT
      - MISSING_COUNT
      - 0
+     - mapped lines with correction on that got no map, since core reset
+   * - 03
+     - 2.1
+     - ID
+     - ID
+     - 0x4650_4E03
+     - identifies the block and its revision
+   * - 03
+     - 2.1
+     - CTRL
+     - TRACK_RESTART
+     - 0
+     - restart the tracker at the frame start at which the set becomes
+       active, cleared once the core has copied the set
+   * - 03
+     - 2.1
+     - STATUS
+     - MAP_MISSING
+     - 0
+     - a mapped line with correction on got no map
+   * - 03
+     - 2.1
+     - MISSING_COUNT
+     - MISSING_COUNT
+     - 0
      - mapped lines with correction on that got no map, since core reset
