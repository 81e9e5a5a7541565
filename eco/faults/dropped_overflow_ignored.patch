deliberate test bug: an overflow drop does not set STATUS.DROPPED
--- a/build/fix_source/rtl/top/snf_sensor_filter.sv
+++ b/build/fix_source/rtl/top/snf_sensor_filter.sv
@@ -211,7 +211,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n || drop_clear) begin
       dropped <= 1'b0;
-    end else if (order_drops != 2'd0 || range_drops != 2'd0 || overflow_drops != 2'd0) begin
+    end else if (order_drops != 2'd0 || range_drops != 2'd0) begin
       dropped <= 1'b1;
     end
   end
