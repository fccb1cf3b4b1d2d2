diff -ru a/rtl/fpn_config_cdc.sv b/rtl/fpn_config_cdc.sv
--- a/rtl/fpn_config_cdc.sv	2026-12-26 19:31:30.637985579 +0000
+++ b/rtl/fpn_config_cdc.sv	2026-12-26 20:40:00.208345430 +0000
@@ -18,6 +18,7 @@
   input  logic [15:0] staged_tdouble,
   output logic        commit_busy,
   output logic        core_ready,
+  output logic        copy_acknowledged,
 
   input  logic        core_clk,
   input  logic        core_rst,
@@ -68,6 +69,23 @@
   );
 
   assign commit_busy = request_toggle != acknowledge_synced;
+
+  // COMMIT stops reading busy only when the core's acknowledge of a copy
+  // arrives, since a core or register reset clears the toggles on both sides
+  // and busy_seen at once. A reset that is asserted in the cycle in which busy
+  // falls masks the change, so a copy lost to a core reset clears nothing.
+  logic busy_seen;
+
+  always_ff @(posedge reg_clk) begin
+    if (reg_rst) begin
+      busy_seen <= 1'b0;
+    end else begin
+      busy_seen <= commit_busy;
+    end
+  end
+
+  assign copy_acknowledged = busy_seen & !commit_busy & !reg_rst;
+
   assign core_ready = core_alive_synced & !reg_rst;
 
   // Core side
diff -ru a/rtl/fpn_corrector.sv b/rtl/fpn_corrector.sv
--- a/rtl/fpn_corrector.sv	2026-12-26 19:31:30.638055169 +0000
+++ b/rtl/fpn_corrector.sv	2026-12-26 19:31:45.736542277 +0000
@@ -364,6 +364,7 @@
   logic        commit;
   logic        commit_busy;
   logic        core_ready;
+  logic        copy_acknowledged;
   logic [5:0]  status_set;
   logic [31:0] status_underrun_count;
   logic [31:0] status_frame_count;
@@ -392,6 +393,7 @@
     .commit                (commit),
     .commit_busy           (commit_busy),
     .core_ready            (core_ready),
+    .copy_acknowledged     (copy_acknowledged),
     .status_set            (status_set),
     .status_underrun_count (status_underrun_count),
     .status_frame_count    (status_frame_count),
@@ -414,6 +416,7 @@
     .staged_tdouble        (staged_tdouble),
     .commit_busy           (commit_busy),
     .core_ready            (core_ready),
+    .copy_acknowledged     (copy_acknowledged),
     .core_clk              (core_clk),
     .core_rst              (cdc_core_rst),
     .scale_start           (scale_start),
diff -ru a/rtl/fpn_regs.sv b/rtl/fpn_regs.sv
--- a/rtl/fpn_regs.sv	2026-12-26 19:31:30.638692633 +0000
+++ b/rtl/fpn_regs.sv	2026-12-26 19:31:45.735730267 +0000
@@ -3,6 +3,9 @@
 // the staging registers and to COMMIT are held without an acknowledge while a
 // commit is still crossing or while the core side of the crossing is in reset,
 // so the staged set never changes under the crossing. Reads never wait.
+// TRACK_RESTART acts once (revision 03): it clears in the staged set in the
+// cycle in which the core's acknowledge of a copy arrives, unless a CTRL write
+// completes in that cycle, whose value stands.
 
 module fpn_regs (
   input  logic        clk,
@@ -27,6 +30,7 @@
   output logic        commit,
   input  logic        commit_busy,
   input  logic        core_ready,
+  input  logic        copy_acknowledged,
 
   input  logic [5:0]  status_set,
   input  logic [31:0] status_underrun_count,
@@ -51,7 +55,7 @@
   localparam logic [15:0] AddrFrameCount = 16'h0048;
   localparam logic [15:0] AddrActiveScale = 16'h004C;
   localparam logic [15:0] AddrMissingCount = 16'h0050;
-  localparam logic [31:0] IdValue = 32'h4650_4E02;
+  localparam logic [31:0] IdValue = 32'h4650_4E03;
 
   // Address decode
   logic ack_register;
@@ -121,12 +125,16 @@
     end
   end
 
-  // Staging registers on a clock that runs only during requests
+  // Staging registers on a clock that runs only during requests, and in the
+  // cycle in which TRACK_RESTART clears
   logic staging_clk;
+  logic restart_clear;
+
+  assign restart_clear = copy_acknowledged & !(write_complete & (reg_addr == AddrCtrl));
 
   fpn_clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (reg_req | rst),
+    .enable      (reg_req | rst | copy_acknowledged),
     .test_enable (scan_en),
     .gated_clk   (staging_clk)
   );
@@ -141,18 +149,23 @@
       staged_temp <= 16'd0;
       staged_tref <= 16'd0;
       staged_tdouble <= 16'd112;
-    end else if (write_complete) begin
-      case (reg_addr)
-        AddrCtrl: staged_ctrl <= reg_wdata[2:0];
-        AddrBlackBase: staged_black_base <= reg_wdata[15:0];
-        AddrBlackDefault: staged_black_default <= reg_wdata[15:0];
-        AddrTrackShift: staged_track_shift <= reg_wdata[3:0];
-        AddrExposure: staged_exposure <= reg_wdata[15:0];
-        AddrTemp: staged_temp <= reg_wdata[15:0];
-        AddrTref: staged_tref <= reg_wdata[15:0];
-        AddrTdouble: staged_tdouble <= reg_wdata[15:0];
-        default: ;
-      endcase
+    end else begin
+      if (write_complete) begin
+        case (reg_addr)
+          AddrCtrl: staged_ctrl <= reg_wdata[2:0];
+          AddrBlackBase: staged_black_base <= reg_wdata[15:0];
+          AddrBlackDefault: staged_black_default <= reg_wdata[15:0];
+          AddrTrackShift: staged_track_shift <= reg_wdata[3:0];
+          AddrExposure: staged_exposure <= reg_wdata[15:0];
+          AddrTemp: staged_temp <= reg_wdata[15:0];
+          AddrTref: staged_tref <= reg_wdata[15:0];
+          AddrTdouble: staged_tdouble <= reg_wdata[15:0];
+          default: ;
+        endcase
+      end
+      if (restart_clear) begin
+        staged_ctrl[2] <= 1'b0;
+      end
     end
   end
 
