deliberate test bug: a line waits three cycles at the head of the fill channel before its window check, so it is written three cycles late
--- a/rtl/fill_port.v
+++ b/rtl/fill_port.v
@@ -95,7 +95,17 @@
 
     // The head leaves the channel when an engine could take it. It is then
     // either written or, outside its window, dropped.
-    assign head_take = head_valid & (|engine_free) & ~bank_conflict & ~check_hold;
+    reg [1:0] head_age;
+
+    always @(posedge clk) begin
+        if (rst | head_take) begin
+            head_age <= 2'd0;
+        end else if (head_valid & (head_age != 2'd3)) begin
+            head_age <= head_age + 2'd1;
+        end
+    end
+
+    assign head_take = head_valid & (head_age == 2'd3) & (|engine_free) & ~bank_conflict & ~check_hold;
 
     wire head_write = head_take & check_in_window;
     wire head_drop = head_take & ~check_in_window;
