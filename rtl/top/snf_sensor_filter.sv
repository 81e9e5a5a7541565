// Sensor port and drop rules. The pins go straight into registers, and in the next
// cycle both events of the beat are checked in order against the range, order and
// overflow rules, with the last accepted source of the step as the order reference.
// TREADY falls right after the TLAST beat and rises when the lists swap, so the
// pipeline behind the pins never has to stall.
module snf_sensor_filter
  import snf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] sensor_tdata,
  input  logic        sensor_tvalid,
  input  logic        sensor_tlast,
  output logic        sensor_tready,

  input  logic        list_swap,
  input  logic        drop_clear,

  output logic        beat_valid,
  output logic [1:0]  event_accept,
  output logic [1:0][SOURCE_BITS-1:0] event_source,
  output logic [2:0]  slot_position,
  output logic [7:0]  word_index,
  output logic        step_end,

  output logic [15:0] drop_order_count,
  output logic [15:0] drop_range_count,
  output logic [15:0] drop_overflow_count,
  output logic        dropped
);

  localparam int STEP_EVENTS = 1024;

  // pin registers
  logic                        tready;
  logic                        segment_closed;
  logic                        segment_closed_next;
  logic                        pin_valid;
  logic [1:0]                  pin_event_valid;
  logic [1:0][SOURCE_BITS-1:0] pin_source;
  logic                        pin_last;

  assign segment_closed_next = (segment_closed & ~list_swap) | (sensor_tvalid & tready & sensor_tlast);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_closed <= 1'b0;
      tready <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      segment_closed <= segment_closed_next;
      tready <= ~segment_closed_next;
      pin_valid <= sensor_tvalid & tready;
    end
  end

  // Bit 14 of each event is reserved and not registered.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      pin_event_valid[e] <= sensor_tdata[16*e+15];
      pin_source[e] <= sensor_tdata[16*e +: SOURCE_BITS];
    end
    pin_last <= sensor_tlast;
  end

  // TREADY goes low as soon as the domain enters reset, one edge before the
  // registers are cleared, so no beat is taken into logic that is resetting.
  assign sensor_tready = tready & rst_n;

  // drop rules
  logic [SOURCE_BITS-1:0] last_source;
  logic                   any_accepted;
  logic [10:0]            accepted_count;

  logic [1:0]                  event_present;
  logic [1:0]                  out_of_range;
  logic                        first_not_above_last;
  logic                        second_not_above_last;
  logic                        second_not_above_first;
  logic [1:0]                  out_of_order;
  logic [1:0]                  list_full;
  logic [1:0]                  accept;
  logic [1:0]                  overflow;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      event_present[e] = pin_valid & pin_event_valid[e];
      out_of_range[e] = pin_source[e] >= NEURON_BASE;
    end
  end

  assign first_not_above_last = pin_source[0] <= last_source;
  assign second_not_above_last = pin_source[1] <= last_source;
  assign second_not_above_first = pin_source[1] <= pin_source[0];

  // event 0 against the step's history
  assign out_of_order[0] = any_accepted & first_not_above_last;
  assign list_full[0] = accepted_count[10];
  assign accept[0] = event_present[0] & ~out_of_range[0] & ~out_of_order[0] & ~list_full[0];
  assign overflow[0] = event_present[0] & ~out_of_range[0] & ~out_of_order[0] & list_full[0];

  // event 1 against event 0 when that was accepted
  assign out_of_order[1] = accept[0] ? second_not_above_first : (any_accepted & second_not_above_last);
  assign list_full[1] = accepted_count[10] | (accept[0] & (accepted_count == 11'(STEP_EVENTS - 1)));
  assign accept[1] = event_present[1] & ~out_of_range[1] & ~out_of_order[1] & ~list_full[1];
  assign overflow[1] = event_present[1] & ~out_of_range[1] & ~out_of_order[1] & list_full[1];

  // Both sums are formed from the register, so only a select waits for the rules.
  logic [10:0] count_plus_one;
  logic [10:0] count_plus_two;
  logic [10:0] accepted_next;

  assign count_plus_one = accepted_count + 11'd1;
  assign count_plus_two = accepted_count + 11'd2;

  always_comb begin
    case (accept)
      2'b11: accepted_next = count_plus_two;
      2'b01, 2'b10: accepted_next = count_plus_one;
      default: accepted_next = accepted_count;
    endcase
  end

  // step history, cleared after the TLAST beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_accepted <= 1'b0;
      accepted_count <= 11'd0;
    end else if (pin_valid && pin_last) begin
      any_accepted <= 1'b0;
      accepted_count <= 11'd0;
    end else if (pin_valid) begin
      any_accepted <= any_accepted | (|accept);
      accepted_count <= accepted_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept[1]) begin
      last_source <= pin_source[1];
    end else if (accept[0]) begin
      last_source <= pin_source[0];
    end
  end

  // accepted events to the packer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      event_accept <= 2'b00;
      step_end <= 1'b0;
    end else begin
      beat_valid <= pin_valid;
      event_accept <= accept;
      step_end <= pin_valid & pin_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      event_source <= pin_source;
      slot_position <= accepted_count[2:0];
      word_index <= accepted_count[10:3];
    end
  end

  // drop counters
  logic [1:0] range_drop;
  logic [1:0] order_drop;
  logic [1:0] range_drops;
  logic [1:0] order_drops;
  logic [1:0] overflow_drops;

  assign range_drop = event_present & out_of_range;
  assign order_drop = event_present & ~out_of_range & out_of_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_drops <= 2'd0;
      order_drops <= 2'd0;
      overflow_drops <= 2'd0;
    end else begin
      range_drops <= 2'(range_drop[0]) + 2'(range_drop[1]);
      order_drops <= 2'(order_drop[0]) + 2'(order_drop[1]);
      overflow_drops <= 2'(overflow[0]) + 2'(overflow[1]);
    end
  end

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // A clear in the same cycle as a drop wins, and that drop is not counted.
  always_ff @(posedge clk) begin
    if (!rst_n || drop_clear) begin
      drop_order_count <= 16'd0;
      drop_range_count <= 16'd0;
      drop_overflow_count <= 16'd0;
    end else begin
      drop_order_count <= saturating_add(drop_order_count, order_drops);
      drop_range_count <= saturating_add(drop_range_count, range_drops);
      drop_overflow_count <= saturating_add(drop_overflow_count, overflow_drops);
    end
  end

  // Set with the first counted drop and cleared with the counters, so it
  // reads 1 exactly while one of them is nonzero.
  always_ff @(posedge clk) begin
    if (!rst_n || drop_clear) begin
      dropped <= 1'b0;
    end else if (order_drops != 2'd0 || range_drops != 2'd0 || overflow_drops != 2'd0) begin
      dropped <= 1'b1;
    end
  end

endmodule
