// Proof that a match queue's last slot is refilled before it is used again
module snf_match_queue_slot #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 16
) (
  input logic                            clk,
  input logic                            rst_n,
  input logic                            push,
  input logic [WIDTH-1:0]                push_data,
  input logic                            pop,
  input logic                            full,
  input logic [DEPTH-1:0]                occupied,
  input logic [DEPTH-1:0][WIDTH-1:0]     entries
);

  `include "start_in_reset.svh"

  // environment
  // A lane pushes only while none of its queues is full (merge in snf_lane).
  // The failing variant (NO_FULL_RULE) lets it push into a full queue.
`ifndef NO_FULL_RULE
  always_comb begin
    if (started)
      assume (!(push && full));
  end
`endif

  // invariant for the induction
  always_comb begin
    if (started && rst_n)
      thermometer: assert ((occupied & (occupied + 1'b1)) == '0);
  end

  // claim
  // Every pop leaves the last slot empty, and the slot is only ever taken
  // by a push without a pop, which writes it. Whatever a pop writes into the
  // last slot is therefore never read.
  always_ff @(posedge clk) begin
    if (started && $past(started) && $past(rst_n) && rst_n) begin
      if ($past(pop))
        last_slot_free_after_pop: assert (!occupied[DEPTH-1]);
      if (occupied[DEPTH-1] && !$past(occupied[DEPTH-1]))
        last_slot_written: assert ($past(push) && !$past(pop) && entries[DEPTH-1] == $past(push_data));
    end
  end

  // reach
  always_ff @(posedge clk) begin
    if (started && $past(started) && rst_n)
      pop_from_full: cover ($past(pop) && $past(full) && occupied[DEPTH-2]);
  end

endmodule

bind snf_match_queue snf_match_queue_slot #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_match_queue_slot (.*);
