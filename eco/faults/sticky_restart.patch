deliberate test bug: CTRL.TRACK_RESTART stays in the staged set after a commit, as in revision 02, so every later commit restarts the tracker again

--- a/build/eco/source/rtl/fpn_regs.sv	2026-12-26 20:01:36.138104392 +0000
+++ b/build/eco/source/rtl/fpn_regs.sv	2026-12-26 20:01:36.296542865 +0000
@@ -163,9 +163,6 @@
           default: ;
         endcase
       end
-      if (restart_clear) begin
-        staged_ctrl[2] <= 1'b0;
-      end
     end
   end
 
