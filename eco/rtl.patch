--- a/rtl/fpn_frame_ctrl.sv
+++ b/rtl/fpn_frame_ctrl.sv
@@ -175,6 +175,12 @@
   assign begin_release = unmarked_at_frame | (map_missing & held_at_begin & !sel_mark);
   assign begin_flush = unmarked_at_frame | map_missing;
 
+  // A missing map is an event only while the line is corrected, so a camera
+  // that runs with correction off before any map is streamed sees no alarm.
+  logic missing_event;
+
+  assign missing_event = map_missing & correct_en_now;
+
   // Queue walk between mapped lines. The fill moves its head one cycle after a
   // take or drop, so the walk pauses for a cycle after each to avoid acting on
   // the old head.
@@ -402,7 +408,7 @@
       event_flags[0] <= |underrun_bits;
       event_flags[1] <= line_error;
       event_flags[2] <= evt_block_dropped;
-      event_flags[3] <= map_missing;
+      event_flags[3] <= missing_event;
       event_flags[4] <= |black_sat;
       event_flags[5] <= scale_done & scale_saturated;
     end
@@ -423,7 +429,7 @@
       if (frame_begin) begin
         frame_count <= frame_count + 32'd1;
       end
-      if (map_missing) begin
+      if (missing_event) begin
         missing_count <= missing_count + 32'd1;
       end
     end
--- a/rtl/fpn_regs.sv
+++ b/rtl/fpn_regs.sv
@@ -51,7 +51,7 @@
   localparam logic [15:0] AddrFrameCount = 16'h0048;
   localparam logic [15:0] AddrActiveScale = 16'h004C;
   localparam logic [15:0] AddrMissingCount = 16'h0050;
-  localparam logic [31:0] IdValue = 32'h4650_4E01;
+  localparam logic [31:0] IdValue = 32'h4650_4E02;
 
   // Address decode
   logic ack_register;
