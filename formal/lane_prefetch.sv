// Proof that a lane's prefetch is idle at every restart and holds a word
// whenever the lane can use one
module snf_lane_prefetch
  import snf_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic [9:0] lane_length,
  input logic       restart,
  input logic       memory_access,
  input logic       step_clear,
  input logic       window_valid,
  input logic       window_ready,
  input logic       finishing,
  input logic       words_left,
  input logic       word_advance,
  input logic       fetch_allowed,
  input logic [9:0] fetch_pointer,
  input logic       fetch_pending,
  input logic [1:0] fifo_count,
  input logic [9:0] word_index,
  input logic       finished_flag
);

  `include "start_in_reset.svh"

  // quiet cycles since the last reset, restart or finishing, up to 8
  logic [3:0] settled = '0;
  // quiet cycles since the lane last took a window or accessed its memory
  logic [3:0] idle = '0;

  always_ff @(posedge clk) begin
    if (!rst_n || restart || finishing)
      settled <= '0;
    else if (settled != 4'd8)
      settled <= settled + 4'd1;
    if (!rst_n || restart || memory_access || window_ready)
      idle <= '0;
    else if (idle != 4'd8)
      idle <= idle + 4'd1;
  end

  // environment
  // The length changes only with a restart or a reset (config_restart.sby).
  // Configuration is refused while the fabric runs, and APB accesses are
  // 34 clk cycles apart or more, so a restart or a memory access finds the
  // lane idle for eight cycles. The next step's first window comes after a
  // fire phase, an APB write or a membrane clear, so a lane sees no window
  // in the first eight cycles after it finishes, restarts or leaves reset.
  // The failing variants drop the rule for restarts (NO_IDLE_RULE) or for
  // windows (NO_SETTLE_RULE).
  always_ff @(posedge clk) begin
    if (started && $past(rst_n) && !$past(restart))
      assume (lane_length == $past(lane_length));
  end

  always_comb begin
`ifndef NO_IDLE_RULE
    if (started && rst_n && (restart || memory_access))
      assume (idle == 4'd8);
`endif
`ifndef NO_SETTLE_RULE
    if (started && rst_n && window_ready)
      assume (settled == 4'd8);
`endif
  end

  // invariants for the induction
  // Two cycles after a restart or the end of a step the buffer holds a word,
  // and with a fetch in flight two, as long as the list has them. Each idle
  // cycle adds a word until the buffer or the list is full, so four of them
  // leave no fetch to make.
  logic [10:0] fetch_limit;
  logic [10:0] remaining;
  logic [2:0]  held;

  assign fetch_limit = (lane_length > 10'd512) ? 11'd512 : {1'b0, lane_length};
  assign remaining = fetch_limit - {1'b0, word_index};
  assign held = {1'b0, fifo_count} + {2'b0, fetch_pending};

  always_comb begin
    if (started && rst_n) begin
      words_fetched: assert ({1'b0, fetch_pointer} == {1'b0, word_index} + {9'b0, fifo_count} + {10'b0, fetch_pending});
      fetch_in_range: assert ({1'b0, fetch_pointer} <= fetch_limit);
      buffer_in_range: assert (held <= 3'd3);
`ifndef NO_SETTLE_RULE
      if (settled >= 4'd2) begin
        settled_one: assert (fifo_count != 2'd0 || remaining == 11'd0);
        settled_two: assert (held >= 3'd2 || {8'b0, held} == remaining);
      end
`endif
`ifndef NO_IDLE_RULE
      idle_filling: assert ({8'b0, held} >= remaining || held >= 3'd3 || {1'b0, held} >= idle);
      if (idle >= 4'd4)
        idle_full: assert (!fetch_allowed && !fetch_pending);
`endif
    end
  end

  // claims
  // A restart finds no fetch in flight or about to issue, so its clear of
  // fetch_pending changes nothing, and a lane that can take a word always
  // has one, so word_ready reads 1 wherever it counts.
  always_comb begin
    if (started && rst_n) begin
      if (restart)
        restart_fetch_idle: assert (!fetch_pending && !fetch_allowed);
      if (window_ready && words_left)
        word_when_ready: assert (fifo_count != 2'd0);
    end
  end

  // reach
  // A restart meets a full buffer, and a lane streams with one word held
  // and one in flight.
  always_comb begin
    if (started && rst_n) begin
      restart_when_full: cover (restart && fifo_count == 2'd3);
      streaming: cover (window_ready && word_advance && fifo_count == 2'd1 && fetch_pending && fetch_allowed);
    end
  end

endmodule

bind snf_lane snf_lane_prefetch u_lane_prefetch (.*);
