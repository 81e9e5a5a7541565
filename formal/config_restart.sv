// Proof that the lane lengths change only when the lanes restart
module snf_config_restart
  import snf_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  command_valid,
  input logic                  lane_restart,
  input logic [LANES-1:0][9:0] lane_length
);

  `include "start_in_reset.svh"

  // claim
  // The failing variant (NO_RESTART_RULE) allows no change at all.
  logic change_allowed;

`ifndef NO_RESTART_RULE
  assign change_allowed = lane_restart;
`else
  assign change_allowed = 1'b0;
`endif

  always_ff @(posedge clk) begin
    if (started && $past(started) && $past(rst_n) && !$past(change_allowed))
      length_held: assert (lane_length == $past(lane_length));
  end

  // clock gate
  // The proof models the gate as always open. The lengths depend on no other
  // register behind the gate, so it is enough that they hold while it is
  // closed.
  always_ff @(posedge clk) begin
    if (started && $past(started) && $past(rst_n) && !$past(command_valid))
      gate_length: assert (lane_length == $past(lane_length));
  end

endmodule

bind snf_config snf_config_restart u_config_restart (.*);
