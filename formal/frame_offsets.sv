// Proof that every configuration frame carries an offset of the core window's list
module snf_frame_offsets
  import snf_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       frame_start,
  input logic [5:0] frame_offset
);

  `include "start_in_reset.svh"

  // claim
  // The listed offsets are THRESH to MEM_DATA (0x00 to 0x14) and LANE_LEN of
  // each lane (0x18 onwards). The failing variant (NO_LANE_LEN) leaves out
  // LANE_LEN, which the top does send.
  logic listed;

`ifndef NO_LANE_LEN
  assign listed = frame_offset <= 6'h14 || (frame_offset >= 6'h18 && frame_offset < 6'h18 + 6'(LANES));
`else
  assign listed = frame_offset <= 6'h14;
`endif

  always_comb begin
    if (started && rst_n && frame_start)
      frame_listed: assert (listed);
  end

endmodule

bind snf_fabric_regs snf_frame_offsets u_frame_offsets (.*);
