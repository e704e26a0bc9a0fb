deliberate test bug: each bank serves its threads in fixed priority, lowest first, because its round robin never moves
--- a/rtl/thread_select.v
+++ b/rtl/thread_select.v
@@ -125,7 +125,7 @@
                 .clk     (clk),
                 .rst     (rst),
                 .request (local_candidate),
-                .advance (grant[bank]),
+                .advance (1'b0),
                 .grant   (pick)
             );
 
