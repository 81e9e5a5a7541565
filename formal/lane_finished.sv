// Proof that a lane's finished flag needs no reset of its own, since the
// membrane clear after every reset ends with a step_clear pulse
module snf_lane_finished
  import snf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic step_clear,
  input logic window_valid,
  input logic finishing,
  input logic finished_flag
);

  `include "start_in_reset.svh"

  // a step_clear pulse since the last reset
  logic cleared = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cleared <= 1'b0;
    else if (step_clear)
      cleared <= 1'b1;
  end

  // environment
  // After a reset the core clears its membranes and pulses ctl_done, which
  // is the lanes' step_clear, and the top starts no step before all four
  // cores have done so. A lane therefore sees no window between a reset and
  // its first step_clear. The failing variant (NO_CLEAR_RULE) drops this.
`ifndef NO_CLEAR_RULE
  always_comb begin
    if (started && !cleared)
      assume (!window_valid);
  end
`endif

  // the flag as it would be without its reset term
  logic shadow_finished;

  always_ff @(posedge clk) begin
    if (step_clear)
      shadow_finished <= 1'b0;
    else if (finishing)
      shadow_finished <= 1'b1;
  end

  // claims
  // Until the first step_clear the flag is 0 and the lane takes no window,
  // whatever the shadow holds, and from then on the two are equal.
  always_comb begin
    if (started && rst_n) begin
      if (!cleared)
        not_finished_before_clear: assert (!finished_flag && !finishing);
      else
        shadow_equal_after_clear: assert (shadow_finished == finished_flag);
    end
  end

  // reach
  always_comb begin
    if (started && rst_n)
      finished_then_cleared: cover (cleared && finished_flag);
  end

endmodule

bind snf_lane snf_lane_finished u_lane_finished (.*);
