deliberate test bug: a mapped line without a map sets MAP_MISSING and counts in MISSING_COUNT with correction off too, as revision 01 did

--- a/build/eco/source/rtl/fpn_frame_ctrl.sv
+++ b/build/eco/source/rtl/fpn_frame_ctrl.sv
@@ -179,7 +179,7 @@
   // that runs with correction off before any map is streamed raises no alarm.
   logic missing_event;
 
-  assign missing_event = map_missing & correct_en_now;
+  assign missing_event = map_missing;
 
   // Queue walk between mapped lines. The fill moves its head one cycle after a
   // take or drop, so the walk pauses for a cycle after each to avoid acting on
