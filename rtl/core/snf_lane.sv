// A synapse lane streams its words from two SRAMs (words 0 to 255, then 256
// to 511) through a three-word prefetch buffer, so that one word a cycle
// reaches the comparators despite the read latency. Each cycle the current
// word's four entries are compared with the current window's eight slots,
// every match is pushed into its entry's match queue, and the lane then
// moves to the next word or to the next window. After the last window of a
// timestep the lane starts again at word 0.
module snf_lane
  import snf_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic [9:0]                                   lane_length,

  // current window
  input  logic                                         window_valid,
  input  logic                                         window_last,
  input  logic                                         window_occupied,
  input  logic [SOURCE_BITS-1:0]                       window_max,
  input  logic [WINDOW_BITS-1:0]                       window_slots,
  output logic                                         window_consume,

  // match queues, {target, weight}
  input  logic [ENTRIES_PER_WORD-1:0]                  queue_full,
  output logic [ENTRIES_PER_WORD-1:0]                  match_push,
  output logic [ENTRIES_PER_WORD-1:0][15:0]            match_data,

  // timestep
  input  logic                                         step_clear,
  output logic                                         finished,
  output logic                                         finishing,

  // configuration access to the synapse SRAMs
  input  logic                                         restart,
  input  logic                                         memory_access,
  input  logic                                         memory_write,
  input  logic                                         memory_upper,
  input  logic [7:0]                                   memory_address,
  input  logic [ENTRY_BITS*ENTRIES_PER_WORD-1:0]       memory_write_data,
  output logic [ENTRY_BITS*ENTRIES_PER_WORD-1:0]       memory_read_data
);

  localparam int WORD_BITS = ENTRY_BITS * ENTRIES_PER_WORD;
  localparam int FIFO_DEPTH = 3;

  logic lane_clk;

  // lane state
  logic [9:0]                          fetch_pointer;
  logic                                fetch_pending;
  logic                                read_upper;
  logic [FIFO_DEPTH-1:0]               fifo_head;
  logic [FIFO_DEPTH-1:0]               fifo_tail;
  logic [1:0]                          fifo_count;
  logic [FIFO_DEPTH-1:0][WORD_BITS-1:0] fifo_word;
  logic [9:0]                          word_index;
  logic                                finished_flag;

  // prefetch
  // The free space counts the read in flight but not this cycle's pop, so
  // the issue decision depends on registers alone.
  logic fetch_allowed;
  logic lower_enable;
  logic upper_enable;
  logic [7:0] ram_address;
  logic [WORD_BITS-1:0] lower_data;
  logic [WORD_BITS-1:0] upper_data;

  assign fetch_allowed = fetch_pointer < lane_length
                         && !fetch_pointer[9]
                         && ({1'b0, fifo_count} + {2'b00, fetch_pending}) < 3'd3
                         && !memory_access;
  assign lower_enable = (fetch_allowed && !fetch_pointer[8]) || (memory_access && !memory_upper);
  assign upper_enable = (fetch_allowed && fetch_pointer[8]) || (memory_access && memory_upper);
  assign ram_address = memory_access ? memory_address : fetch_pointer[7:0];

  snf_ram_256x128 u_lower (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(lower_enable),
    .write(memory_access && memory_write),
    .addr(ram_address),
    .write_data(memory_write_data),
    .read_data(lower_data)
  );

  snf_ram_256x128 u_upper (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(upper_enable),
    .write(memory_access && memory_write),
    .addr(ram_address),
    .write_data(memory_write_data),
    .read_data(upper_data)
  );

  assign memory_read_data = read_upper ? upper_data : lower_data;

  // current word
  logic [WORD_BITS-1:0] word;

  always_comb begin
    word = '0;
    for (int i = 0; i < FIFO_DEPTH; i++)
      word = word | ({WORD_BITS{fifo_head[i]}} & fifo_word[i]);
  end

  // compare entries with the window
  logic [ENTRIES_PER_WORD-1:0] entry_valid;
  logic [ENTRIES_PER_WORD-1:0] entry_match;
  logic [ENTRIES_PER_WORD-1:0] entry_within;

  always_comb begin
    for (int e = 0; e < ENTRIES_PER_WORD; e++) begin
      entry_valid[e] = word[e*ENTRY_BITS + 31];
      entry_match[e] = 1'b0;
      for (int s = 0; s < WINDOW_SLOTS; s++) begin
        if (window_slots[s*SLOT_BITS + SOURCE_BITS]
            && window_slots[s*SLOT_BITS +: SOURCE_BITS] == word[e*ENTRY_BITS +: SOURCE_BITS])
          entry_match[e] = 1'b1;
      end
      entry_within[e] = !entry_valid[e] || word[e*ENTRY_BITS +: SOURCE_BITS] <= window_max;
      match_data[e] = {word[e*ENTRY_BITS + 14 +: 8], word[e*ENTRY_BITS + 22 +: 8]};
    end
  end

  // merge step
  logic window_ready;
  logic words_left;
  logic word_ready;
  logic skip_window;
  logic merge;
  logic word_advance;

  assign window_ready = window_valid && !finished_flag;
  assign words_left = word_index < lane_length && !word_index[9];
  assign word_ready = fifo_count != 2'd0;
  assign skip_window = !window_occupied || !words_left || (word_ready && !(|entry_valid));
  assign merge = window_occupied && words_left && word_ready && (|entry_valid) && !(|queue_full);

  assign window_consume = window_ready && (skip_window || (merge && !(&entry_within)));
  assign word_advance = window_ready && merge && (&entry_within);
  assign match_push = {ENTRIES_PER_WORD{window_ready && merge}} & entry_valid & entry_match;
  assign finishing = window_consume && window_last;
  assign finished = finished_flag;

  // clock gate
  logic lane_enable;

  assign lane_enable = (window_valid && !finished_flag)
                       || fetch_allowed
                       || fetch_pending
                       || restart
                       || step_clear
                       || memory_access;

  snf_icg u_icg (
    .clk(clk),
    .rst_n(rst_n),
    .enable(lane_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // pointers and counts
  always_ff @(posedge lane_clk) begin
    if (!rst_n || restart || finishing) begin
      fetch_pointer <= '0;
      fetch_pending <= 1'b0;
      fifo_head <= FIFO_DEPTH'(1);
      fifo_tail <= FIFO_DEPTH'(1);
      fifo_count <= '0;
      word_index <= '0;
    end else begin
      fetch_pending <= fetch_allowed;
      if (fetch_allowed)
        fetch_pointer <= fetch_pointer + 1'b1;
      if (fetch_pending)
        fifo_tail <= {fifo_tail[FIFO_DEPTH-2:0], fifo_tail[FIFO_DEPTH-1]};
      if (word_advance)
        fifo_head <= {fifo_head[FIFO_DEPTH-2:0], fifo_head[FIFO_DEPTH-1]};
      fifo_count <= fifo_count + {1'b0, fetch_pending} - {1'b0, word_advance};
      if (word_advance)
        word_index <= word_index + 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n || step_clear)
      finished_flag <= 1'b0;
    else if (finishing)
      finished_flag <= 1'b1;
  end

  // prefetch buffer and read select
  always_ff @(posedge lane_clk) begin
    read_upper <= memory_access ? memory_upper : fetch_pointer[8];
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fetch_pending && fifo_tail[i])
        fifo_word[i] <= memory_read_data;
    end
  end

endmodule
