// Proof that a lane sees only window buffer entries loaded after the last reset
module snf_window_entries
  import snf_pkg::*;
(
  input logic                                        clk,
  input logic                                        rst_n,
  input logic                                        input_valid,
  input logic [$clog2(WINDOW_BUFFER_DEPTH):0]        write_pointer,
  input logic [LANES-1:0][$clog2(WINDOW_BUFFER_DEPTH):0] read_pointer,
  input logic [LANES-1:0]                            window_valid,
  input logic [LANES-1:0]                            window_consume
);

  localparam int DEPTH = WINDOW_BUFFER_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;

  `include "start_in_reset.svh"

  // environment
  // A lane takes a window only while it has one (window_consume needs
  // window_ready, which needs window_valid).
`ifndef NO_LANE_RULE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      assume (!window_consume[lane] || window_valid[lane]);
  end
`endif

  // entries loaded by their enable outside reset
  // The gate is also held open during reset, which loads every entry. Those
  // loads are left out here, so the claim shows that no lane uses them.
  logic [DEPTH-1:0] loaded;

  always_ff @(posedge clk) begin
    if (!started || !rst_n) begin
      loaded <= '0;
    end else if (input_valid) begin
      loaded[write_pointer[POINTER_BITS-2:0]] <= 1'b1;
    end
  end

  // invariant for the induction
  // Every entry between a lane's read pointer and the write pointer is loaded.
  logic [LANES-1:0][POINTER_BITS-1:0] held;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      held[lane] = write_pointer - read_pointer[lane];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
`ifndef NO_LANE_RULE
    logic [2*DEPTH-1:0] held_entries_loaded;

    always_comb begin
      for (int k = 0; k < 2 * DEPTH; k++)
        held_entries_loaded[k] = k >= held[lane]
                                 || loaded[(read_pointer[lane] + POINTER_BITS'(k)) % DEPTH];
      if (started)
        held_loaded: assert (&held_entries_loaded);
    end
`endif

    // claim
    always_comb begin
      if (started && window_valid[lane])
        entry_loaded: assert (loaded[read_pointer[lane][POINTER_BITS-2:0]]);
    end
  end

  // reach
  // A reset meets a buffer that holds windows, and lane 0 then takes entry 1
  // again.
  logic reset_with_windows = 1'b0;

  always_ff @(posedge clk) begin
    if (started && !rst_n && window_valid[0])
      reset_with_windows <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      entry_one_after_reset: cover (reset_with_windows && window_valid[0] && read_pointer[0][POINTER_BITS-2:0] == 1);
      buffer_full: cover (held[0] == POINTER_BITS'(DEPTH));
    end
  end

endmodule

bind snf_window_buffer snf_window_entries u_window_entries (.*);
