deliberate test bug: any write that completes in the cycle of a copy's acknowledge stops TRACK_RESTART from clearing, not only a CTRL write, so a staged write held behind the commit keeps the bit for the next commit

--- a/build/eco/source/rtl/fpn_regs.sv
+++ b/build/eco/source/rtl/fpn_regs.sv
@@ -130,7 +130,7 @@
   logic staging_clk;
   logic restart_clear;
 
-  assign restart_clear = copy_acknowledged & !(write_complete & (reg_addr == AddrCtrl));
+  assign restart_clear = copy_acknowledged & !write_complete;
 
   fpn_clock_gate u_clock_gate (
     .clk         (clk),
