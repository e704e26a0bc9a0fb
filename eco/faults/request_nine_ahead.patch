deliberate test bug: a thread requests lines up to 9 lines ahead of its PC line
--- a/rtl/thread_table.v
+++ b/rtl/thread_table.v
@@ -442,7 +442,7 @@
             // cycle, so that the address stage sees the PC of the pick.
             wire [4:0] window_lines = {1'b0, behind} + ahead;
 
-            assign request_wanted[thread] = running & ~fence_pending & (ahead <= 5'd8) & (window_lines < 5'd16) & (outstanding < 4'd15) & ~redirect_here & ~(|wb_here);
+            assign request_wanted[thread] = running & ~fence_pending & (ahead <= 5'd9) & (window_lines < 5'd16) & (outstanding < 4'd15) & ~redirect_here & ~(|wb_here);
 
             // VIEWS AND OUTPUTS
             assign line_view[28*thread +: 28] = pc[30:3];
