deliberate test bug: a drop in the cycle of a DROP_CLEAR write sets STATUS.DROPPED, so the drop wins over the clear
--- a/build/fix_source/rtl/top/snf_sensor_filter.sv
+++ b/build/fix_source/rtl/top/snf_sensor_filter.sv
@@ -209,10 +209,12 @@
   // Set with the first counted drop and cleared with the counters, so it
   // reads 1 exactly while one of them is nonzero.
   always_ff @(posedge clk) begin
-    if (!rst_n || drop_clear) begin
+    if (!rst_n) begin
       dropped <= 1'b0;
     end else if (order_drops != 2'd0 || range_drops != 2'd0 || overflow_drops != 2'd0) begin
       dropped <= 1'b1;
+    end else if (drop_clear) begin
+      dropped <= 1'b0;
     end
   end
 
