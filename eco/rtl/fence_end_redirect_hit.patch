--- a/rtl/thread_table.v
+++ b/rtl/thread_table.v
@@ -426,8 +426,10 @@
 
             // Without a redirect, the window state after this edge depends
             // on none of the redirect terms, so they are left out of the
-            // plain hit to keep the thread mux off its path.
-            wire        hit_next = redirect_apply ? redirect_hit : (plain_hit & ~start & ~fence_end);
+            // plain hit to keep the thread mux off its path. A FENCE.I that
+            // ends on the edge of a redirect empties the window, so the
+            // redirect's hit does not count then.
+            wire        hit_next = (redirect_apply ? redirect_hit : (plain_hit & ~start)) & ~fence_end;
 
             always @(posedge clk) begin
                 if (rst) begin
