// Turns the spike map into spike beats in neuron order, one a cycle. The picker
// supplies the non-empty octets, and the current octet gives up its lowest set bit
// with each beat. A beat is the last of the step when its octet has no bit left and
// no octet is pending, and a step without spikes sends a single empty beat.
module snf_spike_stream (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start,
  input  logic [127:0]  octet_flags,
  input  logic [1023:0] map_bits,

  input  logic          beat_ready,
  output logic          beat_valid,
  output logic          beat_empty,
  output logic [9:0]    beat_neuron,
  output logic          beat_last,

  output logic          busy
);

  logic       octet_valid;
  logic [6:0] octet_index;
  logic [7:0] octet_bits;
  logic       take;

  snf_octet_picker u_picker (
    .clk(clk),
    .rst_n(rst_n),
    .load(start),
    .octet_flags(octet_flags),
    .map_bits(map_bits),
    .take(take),
    .octet_valid(octet_valid),
    .octet_index(octet_index),
    .octet_bits(octet_bits),
    .more_pending()
  );

  logic       current_valid;
  logic [6:0] current_index;
  logic [7:0] current_bits;
  logic       empty_step;

  // lowest remaining bit of the current octet
  logic [7:0] lowest;
  logic [7:0] remaining;
  logic [2:0] position;

  assign lowest = current_bits & (~current_bits + 8'd1);
  assign remaining = current_bits & ~lowest;

  always_comb begin
    position = 3'd0;
    for (int i = 0; i < 8; i++) begin
      position = position | (lowest[i] ? 3'(i) : 3'd0);
    end
  end

  // beat
  logic octet_ends;

  assign beat_valid = beat_ready & (current_valid | empty_step);
  assign octet_ends = remaining == 8'd0;
  assign beat_empty = empty_step;
  assign beat_neuron = empty_step ? 10'd0 : {current_index, position};
  // The picker refills its output register whenever an octet is pending, so once
  // an octet has been taken an empty output register means that none is left.
  assign beat_last = empty_step | (octet_ends & ~octet_valid);
  assign take = octet_valid & (~current_valid | (beat_valid & octet_ends));

  // current octet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (take) begin
      current_valid <= 1'b1;
    end else if (beat_valid && octet_ends) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_index <= octet_index;
      current_bits <= octet_bits;
    end else if (beat_valid) begin
      current_bits <= remaining;
    end
  end

  // step state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_step <= 1'b0;
    end else if (start) begin
      empty_step <= ~|octet_flags;
    end else if (beat_valid) begin
      empty_step <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (beat_valid && beat_last) begin
      busy <= 1'b0;
    end
  end

endmodule
