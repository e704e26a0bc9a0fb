deliberate test bug: a FENCE.I ends while one line that its thread requested before is still outstanding
--- a/rtl/thread_table.v
+++ b/rtl/thread_table.v
@@ -301,7 +301,7 @@
             wire falling = ~thread_enable[thread] & enable_seen;
             wire quiet = (outstanding == 4'd0);
             wire start = start_pending & thread_enable[thread] & ~in_flight & ~waiting & quiet;
-            wire fence_end = fence_pending & ~waiting & quiet;
+            wire fence_end = fence_pending & ~waiting & (outstanding <= 4'd1);
             wire window_clear = redirect_apply | start | fence_end;
             wire line_advance = wb_take & wb_advance_here;
             wire base_advance = line_advance & (behind >= 4'd7);
