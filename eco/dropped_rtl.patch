--- a/rtl/top/elmshorn_snf.sv
+++ b/rtl/top/elmshorn_snf.sv
@@ -132,6 +132,7 @@
   logic [15:0]                 drop_order_count;
   logic [15:0]                 drop_range_count;
   logic [15:0]                 drop_overflow_count;
+  logic                        dropped;
 
   snf_sensor_filter u_sensor_filter (
     .clk(clk),
@@ -150,7 +151,8 @@
     .step_end(sensor_step_end),
     .drop_order_count(drop_order_count),
     .drop_range_count(drop_range_count),
-    .drop_overflow_count(drop_overflow_count)
+    .drop_overflow_count(drop_overflow_count),
+    .dropped(dropped)
   );
 
   logic         sensor_write;
@@ -371,6 +373,7 @@
     .status_accumulate(status_accumulate),
     .status_fire(status_fire),
     .status_spike_busy(spike_stream_busy | spike_port_busy),
+    .status_dropped(dropped),
     .step_cycles(step_cycles),
     .step_count(step_count),
     .drop_order_count(drop_order_count),
--- a/rtl/top/snf_fabric_regs.sv
+++ b/rtl/top/snf_fabric_regs.sv
@@ -25,6 +25,7 @@
   input  logic             status_accumulate,
   input  logic             status_fire,
   input  logic             status_spike_busy,
+  input  logic             status_dropped,
   input  logic [31:0]      step_cycles,
   input  logic [31:0]      step_count,
   input  logic [15:0]      drop_order_count,
@@ -111,7 +112,7 @@
   always_comb begin
     case (offset)
       CTRL: fabric_read_data = {30'd0, step_pending, run};
-      STATUS: fabric_read_data = {27'd0, status_spike_busy, status_fire, status_accumulate, status_ready, status_stopped};
+      STATUS: fabric_read_data = {26'd0, status_dropped, status_spike_busy, status_fire, status_accumulate, status_ready, status_stopped};
       STEP_CYCLES: fabric_read_data = step_cycles;
       STEP_COUNT: fabric_read_data = step_count;
       DROP_ORDER: fabric_read_data = {16'd0, drop_order_count};
--- a/rtl/top/snf_sensor_filter.sv
+++ b/rtl/top/snf_sensor_filter.sv
@@ -26,7 +26,8 @@
 
   output logic [15:0] drop_order_count,
   output logic [15:0] drop_range_count,
-  output logic [15:0] drop_overflow_count
+  output logic [15:0] drop_overflow_count,
+  output logic        dropped
 );
 
   localparam int STEP_EVENTS = 1024;
@@ -205,4 +206,14 @@
     end
   end
 
+  // Set with the first counted drop and cleared with the counters, so it
+  // reads 1 exactly while one of them is nonzero.
+  always_ff @(posedge clk) begin
+    if (!rst_n || drop_clear) begin
+      dropped <= 1'b0;
+    end else if (order_drops != 2'd0 || range_drops != 2'd0 || overflow_drops != 2'd0) begin
+      dropped <= 1'b1;
+    end
+  end
+
 endmodule
