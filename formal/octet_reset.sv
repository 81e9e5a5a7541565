// Proof that the spike packer's selected octet needs no reset of its own
// while every core-domain reset lasts at least two edges
module snf_octet_reset (
  input logic          clk,
  input logic          rst_n,
  input logic          start,
  input logic          list_swap,
  input logic [127:0]  octet_flags,
  input logic [1023:0] map_bits,
  input logic          write_grant_free
);

  logic write_valid;
  logic write_grant;
  logic busy;

  assign write_grant = write_valid & write_grant_free;

  snf_spike_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .list_swap(list_swap),
    .octet_flags(octet_flags),
    .map_bits(map_bits),
    .write_valid(write_valid),
    .write_address(),
    .write_data(),
    .write_grant(write_grant),
    .busy(busy),
    .segment_done(),
    .segment_words()
  );

  `include "start_in_reset.svh"

  // reset history
  logic reset_before = 1'b0;
  logic reset_twice = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= !rst_n;
    reset_twice <= !rst_n && reset_before;
  end

  // environment
  // rst_n stays low for at least three pclk periods, so the synchronised
  // reset holds for far more than two clk edges. The failing variant
  // (SHORT_RESET) allows a reset of a single edge once the first reset is
  // over.
  logic released = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n)
      released <= 1'b1;
  end

  always_comb begin
`ifdef SHORT_RESET
    if (started && reset_before && !reset_twice && !released)
`else
    if (started && reset_before && !reset_twice)
`endif
      assume (!rst_n);
  end

  // select_valid as it would be without its reset term
  logic shadow_valid;
  logic shadow_free;

  assign shadow_free = !shadow_valid || u_packer.u_picker.output_free;

  always_ff @(posedge clk) begin
    if (shadow_free)
      shadow_valid <= shadow_free && (|u_packer.u_picker.group_any);
  end

  // claims
  // From the first reset edge on, the other resets fix everything that
  // reads select_valid: the output stage is free, nothing is pending and the
  // packer is idle. The second edge therefore clears the shadow as well, and
  // out of reset it equals select_valid.
  always_comb begin
    if (started && reset_before && !rst_n)
      reset_fixes_readers: assert (u_packer.u_picker.output_free && !(|u_packer.u_picker.group_any)
                                   && !u_packer.u_picker.octet_valid && !busy);
    if (started && rst_n)
      shadow_equal: assert (shadow_valid == u_packer.u_picker.select_valid);
  end

  // reach
  // A reset meets a selected octet, which the mutated design would carry
  // into the reset.
  always_comb begin
    if (started)
      reset_meets_selection: cover (!rst_n && !reset_before && u_packer.u_picker.select_valid && !shadow_free);
  end

endmodule
