// Proof that STATUS.DROPPED reads 1 exactly while a drop counter is nonzero,
// saturated counters included
module snf_dropped_flag (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] sensor_tdata,
  input logic        sensor_tvalid,
  input logic        sensor_tlast,
  input logic        list_swap,
  input logic        drop_clear
);

  logic [15:0] drop_order_count;
  logic [15:0] drop_range_count;
  logic [15:0] drop_overflow_count;
  logic        dropped;

  snf_sensor_filter u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .sensor_tdata(sensor_tdata),
    .sensor_tvalid(sensor_tvalid),
    .sensor_tlast(sensor_tlast),
    .sensor_tready(),
    .list_swap(list_swap),
    .drop_clear(drop_clear),
    .beat_valid(),
    .event_accept(),
    .event_source(),
    .slot_position(),
    .word_index(),
    .step_end(),
    .drop_order_count(drop_order_count),
    .drop_range_count(drop_range_count),
    .drop_overflow_count(drop_overflow_count),
    .dropped(dropped)
  );

  `include "start_in_reset.svh"

  // claims
  // The step of the induction starts from any state that keeps the claim,
  // counters at 0xFFFF among them, so saturation needs no long trace.
  always_comb begin
    if (started)
      flag_equals_counters: assert (dropped == (drop_order_count != 16'd0 || drop_range_count != 16'd0
                                                || drop_overflow_count != 16'd0));
  end

  // reach
  // Each rule alone sets the flag, and a clear meets a counted drop.
  always_comb begin
    if (started) begin
      set_by_order: cover (dropped && drop_order_count != 16'd0 && drop_range_count == 16'd0);
      set_by_range: cover (dropped && drop_range_count != 16'd0 && drop_order_count == 16'd0);
      clear_meets_drop: cover (rst_n && drop_clear && u_filter.range_drops != 2'd0);
    end
  end

endmodule
