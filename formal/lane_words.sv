// Proof that a lane never holds a word at or above LANE_LEN
module snf_lane_words
  import snf_pkg::*;
(
  input logic                                        clk,
  input logic                                        rst_n,
  input logic [9:0]                                  lane_length,
  input logic                                        restart,
  input logic                                        window_occupied,
  input logic [ENTRIES_PER_WORD-1:0]                 entry_valid,
  input logic [ENTRIES_PER_WORD-1:0]                 queue_full,
  input logic                                        words_left,
  input logic                                        word_ready,
  input logic                                        merge,
  input logic                                        word_advance,
  input logic                                        lane_enable,
  input logic [9:0]                                  fetch_pointer,
  input logic                                        fetch_pending,
  input logic [2:0]                                  fifo_head,
  input logic [2:0]                                  fifo_tail,
  input logic [1:0]                                  fifo_count,
  input logic [2:0][ENTRY_BITS*ENTRIES_PER_WORD-1:0] fifo_word,
  input logic [9:0]                                  word_index,
  input logic                                        finished_flag
);

  `include "start_in_reset.svh"

  // environment
  // The configuration changes the length only in a cycle that restarts the
  // lanes or resets the core, which config_restart.sby proves for snf_config.
`ifndef NO_RESTART_RULE
  always_ff @(posedge clk) begin
    if (started && $past(rst_n) && !$past(restart))
      assume (lane_length == $past(lane_length));
  end
`endif

  // invariants for the induction
  // The failing variant (NO_RESTART_RULE) drops them with the restart rule,
  // which they rely on, so that the claim itself is seen to fail.
  logic [10:0] fetch_limit;

  assign fetch_limit = (lane_length > 10'd512) ? 11'd512 : {1'b0, lane_length};

`ifndef NO_RESTART_RULE
  always_comb begin
    if (started && rst_n) begin
      words_fetched: assert ({1'b0, fetch_pointer} == {1'b0, word_index} + {9'b0, fifo_count} + {10'b0, fetch_pending});
      fetch_in_range: assert ({1'b0, fetch_pointer} <= fetch_limit);
      buffer_in_range: assert ({1'b0, fifo_count} + {2'b0, fetch_pending} <= 3'd3);
    end
  end
`endif

  // claim
  // A word in the buffer implies words left, so merge is the same with the
  // words_left term taken out.
  always_comb begin
    if (started) begin
      buffer_below_length: assert (words_left || !word_ready);
      merge_without_length: assert (merge == (window_occupied && word_ready && (|entry_valid) && !(|queue_full)));
    end
  end

  // reach
  // The buffer fills, the last word of a list longer than the buffer is
  // merged, and a new length reaches a lane that holds words.
  always_ff @(posedge clk) begin
    if (started && $past(started) && rst_n) begin
      buffer_full: cover (fifo_count == 2'd3);
      last_word_merged: cover (word_advance && word_index == lane_length - 10'd1 && lane_length > 10'd3);
      length_changed_with_words: cover ($past(restart) && $past(word_ready) && lane_length != $past(lane_length));
    end
  end

  // clock gate
  // The proof models the gate as always open. That is exact only if every
  // register behind it holds anyway while the gate is closed. read_upper is
  // loaded at every open edge, so it is checked where it is used instead. The
  // lane takes a fetched word only after an open edge (gate_read_fetch), and
  // the configuration takes read data only in the cycle after memory_access,
  // which opens the gate by itself.
  always_ff @(posedge clk) begin
    if (started && $past(started) && $past(rst_n) && !$past(lane_enable)) begin
      gate_fetch_pointer: assert (fetch_pointer == $past(fetch_pointer));
      gate_fetch_pending: assert (fetch_pending == $past(fetch_pending));
      gate_fifo_head: assert (fifo_head == $past(fifo_head));
      gate_fifo_tail: assert (fifo_tail == $past(fifo_tail));
      gate_fifo_count: assert (fifo_count == $past(fifo_count));
      gate_fifo_word: assert (fifo_word == $past(fifo_word));
      gate_word_index: assert (word_index == $past(word_index));
      gate_finished: assert (finished_flag == $past(finished_flag));
    end
    if (started && $past(started) && $past(rst_n))
      gate_read_fetch: assert (!fetch_pending || $past(lane_enable));
  end

endmodule

bind snf_lane snf_lane_words u_lane_words (.*);
