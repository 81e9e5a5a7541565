// Power windows of a bench run, found at the fabric's ports alone
// (Specification, section Power windows). The monitor is bound into the
// bench's top and watches the wires that the bench connects to the design's
// ports; it drives nothing and reaches nothing inside the design.
//
// Steps: from the first sensor beat after the first write of CTRL.RUN = 1 to
// the last spike beat before the next write of CTRL.RUN = 0. It prints both
// ends at that stop, as the figures steps_from_ns and steps_to_ns.
//
// Idle: after that stop, the first stretch of IDLE_SETTLE + IDLE_CYCLES clk
// cycles in which no APB access is selected and neither stream has a valid
// beat. The window is its last IDLE_CYCLES cycles, printed as idle_from_ns and
// idle_to_ns as soon as it ends.
//
// Each pair is printed once a run, so a run that stops twice keeps its first
// pair. A stop that comes with no sensor or no spike beat before it prints
// nothing.
module snf_power_windows #(
  parameter int IDLE_SETTLE = 40,
  parameter int IDLE_CYCLES = 128
) (
  input logic        clk,
  input logic        pclk,
  input logic        sensor_tvalid,
  input logic        sensor_tready,
  input logic        spike_tvalid,
  input logic        spike_tready,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic        apb_pready,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata
);

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;

  bit   running;             // CTRL.RUN last written as 1
  bit   steps_printed;
  bit   idle_armed;          // the steps window has ended
  bit   idle_printed;
  bit   sensor_seen;
  bit   spike_seen;
  real  first_sensor_ns;
  real  last_spike_ns;
  int   quiet_cycles;
  real  idle_from_ns;

  // CTRL writes, taken when the access completes
  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == CTRL_ADDRESS) begin
      if (apb_pwdata[0] && !running) begin
        running = 1'b1;
      end else if (!apb_pwdata[0] && running) begin
        running = 1'b0;
        if (!steps_printed && sensor_seen && spike_seen) begin
          steps_printed = 1'b1;
          idle_armed = 1'b1;
          $display("FIGURE steps_from_ns %0d", $rtoi(first_sensor_ns));
          $display("FIGURE steps_to_ns %0d", $rtoi(last_spike_ns) + 1);
        end
      end
    end
  end

  // Beats on the streams, and the quiet stretch after the steps
  always @(posedge clk) begin
    if (running && !steps_printed) begin
      if (sensor_tvalid && sensor_tready && !sensor_seen) begin
        sensor_seen = 1'b1;
        first_sensor_ns = $realtime;
      end
      if (spike_tvalid && spike_tready) begin
        spike_seen = 1'b1;
        last_spike_ns = $realtime;
      end
    end
    if (idle_armed && !idle_printed) begin
      if (apb_psel || sensor_tvalid || spike_tvalid) begin
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
        if (quiet_cycles == IDLE_SETTLE)
          idle_from_ns = $realtime;
        if (quiet_cycles == IDLE_SETTLE + IDLE_CYCLES) begin
          idle_printed = 1'b1;
          $display("FIGURE idle_from_ns %0d", $rtoi(idle_from_ns) + 1);
          $display("FIGURE idle_to_ns %0d", $rtoi($realtime));
        end
      end
    end
  end

endmodule

bind tb snf_power_windows u_power_windows (
  .clk           (clk),
  .pclk          (pclk),
  .sensor_tvalid (sensor_tvalid),
  .sensor_tready (sensor_tready),
  .spike_tvalid  (spike_tvalid),
  .spike_tready  (spike_tready),
  .apb_psel      (apb_psel),
  .apb_penable   (apb_penable),
  .apb_pwrite    (apb_pwrite),
  .apb_pready    (apb_pready),
  .apb_paddr     (apb_paddr),
  .apb_pwdata    (apb_pwdata)
);
