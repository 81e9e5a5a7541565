// Writes each non-empty octet of the spike map as one list word into the building
// bank's spike segment, in neuron order. Slot i of the word for octet k carries neuron
// 8k + i as source 0x3C00 + 8k + i, valid when that neuron fired. The write waits
// while the sensor packer holds the bank, and the segment is complete once the
// last octet has been written.
module snf_spike_packer
  import snf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start,
  input  logic          list_swap,
  input  logic [127:0]  octet_flags,
  input  logic [1023:0] map_bits,

  output logic          write_valid,
  output logic [6:0]    write_address,
  output logic [127:0]  write_data,
  input  logic          write_grant,

  output logic          busy,
  output logic          segment_done,
  output logic [7:0]    segment_words
);

  logic       octet_valid;
  logic [6:0] octet_index;
  logic [7:0] octet_bits;
  logic       more_pending;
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
    .more_pending(more_pending)
  );

  assign take = octet_valid & (~write_valid | write_grant);

  // write request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (take) begin
      write_valid <= 1'b1;
    end else if (write_grant) begin
      write_valid <= 1'b0;
    end
  end

  logic [6:0] write_octet;
  logic [7:0] write_bits;

  always_ff @(posedge clk) begin
    if (take) begin
      write_address <= segment_words[6:0];
      write_octet <= octet_index;
      write_bits <= octet_bits;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_data[16*i +: 16] = {write_bits[i], 1'b0, NEURON_BASE[13:10], write_octet, 3'(i)};
    end
  end

  // segment state
  logic finished;

  assign finished = busy & ~octet_valid & ~more_pending & ~write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finished) begin
      busy <= 1'b0;
    end
  end

  // After reset there are no spikes owed to the building list.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_done <= 1'b1;
    end else if (list_swap) begin
      segment_done <= 1'b0;
    end else if (finished) begin
      segment_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_words <= 8'd0;
    end else if (list_swap) begin
      segment_words <= 8'd0;
    end else if (take) begin
      segment_words <= segment_words + 8'd1;
    end
  end

endmodule
