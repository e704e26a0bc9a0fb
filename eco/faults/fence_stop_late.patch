deliberate test bug: a FENCE.I stops its thread's line requests one cycle late
--- a/rtl/thread_table.v
+++ b/rtl/thread_table.v
@@ -248,6 +248,7 @@
             reg        waiting;
             reg        in_flight;
             reg        fence_pending;
+            reg        fence_seen;
             reg        start_pending;
             reg        enable_seen;
             reg        running;
@@ -342,6 +343,10 @@
             wire residue_valid_next = wb_take ? wb_residue_valid_here : (residue_valid & ~window_clear);
 
             always @(posedge clk) begin
+                fence_seen <= fence_pending;
+            end
+
+            always @(posedge clk) begin
                 if (rst) begin
                     residue_valid <= 1'b0;
                     path <= 3'd0;
@@ -442,7 +447,7 @@
             // cycle, so that the address stage sees the PC of the pick.
             wire [4:0] window_lines = {1'b0, behind} + ahead;
 
-            assign request_wanted[thread] = running & ~fence_pending & (ahead <= 5'd8) & (window_lines < 5'd16) & (outstanding < 4'd15) & ~redirect_here & ~(|wb_here);
+            assign request_wanted[thread] = running & ~(fence_pending & fence_seen) & (ahead <= 5'd8) & (window_lines < 5'd16) & (outstanding < 4'd15) & ~redirect_here & ~(|wb_here);
 
             // VIEWS AND OUTPUTS
             assign line_view[28*thread +: 28] = pc[30:3];
