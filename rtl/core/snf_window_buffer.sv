// Window buffer of one core: input register on the window bus, eight
// entries, a read pointer for each lane and the credit return. An entry is
// freed once every lane has moved past it, and each freed entry sends one
// credit pulse to the top, at most one a cycle.
module snf_window_buffer
  import snf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // window bus
  input  logic                                 win_valid,
  input  logic                                 win_last,
  input  logic [WINDOW_BITS-1:0]               win_data,
  output logic                                 win_credit,

  // current window of each lane
  output logic [LANES-1:0]                     window_valid,
  output logic [LANES-1:0]                     window_last,
  output logic [LANES-1:0]                     window_occupied,
  output logic [LANES-1:0][SOURCE_BITS-1:0]    window_max,
  output logic [LANES-1:0][WINDOW_BITS-1:0]    window_slots,
  input  logic [LANES-1:0]                     window_consume
);

  localparam int DEPTH = WINDOW_BUFFER_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;

  // input register
  logic                   input_valid;
  logic                   input_last;
  logic [WINDOW_BITS-1:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= win_valid;
  end

  always_ff @(posedge clk) begin
    input_last <= win_last;
    input_data <= win_data;
  end

  // largest valid source of the incoming window
  logic                   input_occupied;
  logic [SOURCE_BITS-1:0] input_max;

  always_comb begin
    input_occupied = 1'b0;
    input_max = '0;
    for (int s = 0; s < WINDOW_SLOTS; s++) begin
      if (input_data[s*SLOT_BITS + SOURCE_BITS]) begin
        input_occupied = 1'b1;
        input_max = input_data[s*SLOT_BITS +: SOURCE_BITS];
      end
    end
  end

  // write pointer
  logic [POINTER_BITS-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pointer <= '0;
    else if (input_valid)
      write_pointer <= write_pointer + 1'b1;
  end

  // entries
  logic [DEPTH-1:0]                  entry_last;
  logic [DEPTH-1:0]                  entry_occupied;
  logic [DEPTH-1:0][SOURCE_BITS-1:0] entry_max;
  logic [DEPTH-1:0][WINDOW_BITS-1:0] entry_slots;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic                   last;
    logic                   occupied;
    logic [SOURCE_BITS-1:0] max;
    logic [WINDOW_BITS-1:0] slots;

    snf_icg u_icg (
      .clk(clk),
      .rst_n(rst_n),
      .enable(input_valid && write_pointer[POINTER_BITS-2:0] == i),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      last <= input_last;
      occupied <= input_occupied;
      max <= input_max;
      slots <= input_data;
    end

    assign entry_last[i] = last;
    assign entry_occupied[i] = occupied;
    assign entry_max[i] = max;
    assign entry_slots[i] = slots;
  end

  // read pointers
  logic [LANES-1:0][POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (window_consume[lane])
          read_pointer[lane] <= read_pointer[lane] + 1'b1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      window_valid[lane] = read_pointer[lane] != write_pointer;
      window_last[lane] = entry_last[read_pointer[lane][POINTER_BITS-2:0]];
      window_occupied[lane] = entry_occupied[read_pointer[lane][POINTER_BITS-2:0]];
      window_max[lane] = entry_max[read_pointer[lane][POINTER_BITS-2:0]];
      window_slots[lane] = entry_slots[read_pointer[lane][POINTER_BITS-2:0]];
    end
  end

  // credit return
  // We free the oldest entry in the same cycle as the last lane leaves it,
  // which keeps the credit round trip at five cycles.
  logic [POINTER_BITS-1:0] free_pointer;
  logic                    entry_freed;
  logic                    credit;

  always_comb begin
    entry_freed = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_pointer[lane] == free_pointer && !window_consume[lane])
        entry_freed = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pointer <= '0;
      credit <= 1'b0;
    end else begin
      credit <= entry_freed;
      if (entry_freed)
        free_pointer <= free_pointer + 1'b1;
    end
  end

  assign win_credit = credit;

endmodule
