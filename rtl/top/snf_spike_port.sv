// Spike port registers. The output register drives the pins, and a skid register
// behind it takes the beat that the stream pushed while the consumer held TREADY low,
// so spike_tready reaches only these registers. The spike pins connect to nothing
// else, so moving the pins changes no logic.
module snf_spike_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic        beat_empty,
  input  logic [9:0]  beat_neuron,
  input  logic        beat_last,
  output logic        beat_ready,
  output logic        busy,

  output logic [15:0] spike_tdata,
  output logic        spike_tvalid,
  output logic        spike_tlast,
  input  logic        spike_tready
);

  logic        out_valid;
  logic [10:0] out_data;
  logic        out_last;
  logic        skid_valid;
  logic [10:0] skid_data;
  logic        skid_last;
  logic [10:0] beat_bits;
  logic        out_free;

  assign beat_bits = {beat_empty, beat_neuron};

  assign out_free = ~out_valid | spike_tready;
  assign beat_ready = ~skid_valid;
  assign busy = out_valid | skid_valid;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 11'd0;
      out_last <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | beat_valid;
      if (skid_valid) begin
        out_data <= skid_data;
        out_last <= skid_last;
      end else if (beat_valid) begin
        out_data <= beat_bits;
        out_last <= beat_last;
      end
    end
  end

  // Skid register. Every beat is copied, because the stream pushes only while it
  // is empty, so only the valid flag has to look at TREADY.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~out_free & (skid_valid | beat_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      skid_data <= beat_bits;
      skid_last <= beat_last;
    end
  end

  // The pins go low at once when the domain enters reset, one edge before the
  // registers are cleared.
  assign spike_tvalid = out_valid & rst_n;
  // bit 15 marks the beat of a step without spikes
  assign spike_tdata = {out_data[10], 5'd0, out_data[9:0]};
  assign spike_tlast = out_last;

endmodule
