deliberate test bug: every redirect restarts the window, even one whose target lies in the requested part
--- a/rtl/thread_table.v
+++ b/rtl/thread_table.v
@@ -133,7 +133,7 @@
                               ((target_low[6:5] == 2'b01) & (redirect_old_upper == target_upper_above)) |
                               ((target_low[6:5] == 2'b11) & (redirect_old_upper == target_upper_below));
     wire [4:0]  target_offset = target_low[4:0];
-    wire        target_kept = target_near & (target_offset < requested_lines);
+    wire        target_kept = 1'b0;
 
     // A kept target in the last line of the window moves the base up one
     // line, so that the line after the target can still be requested.
