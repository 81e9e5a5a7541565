// Window broadcast. From the start of a step the active bank is read one word a
// cycle, sensor words first and then spike words, into a three-entry prefetch queue.
// A window moves from the queue into the window register only when every core has a
// credit, so the send decision, that register and the credit counters close the
// six-register loop with the cores. A step with an empty list sends one window with
// no valid slot and last set.
module snf_window_tx
  import snf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic [7:0]             sensor_words,
  input  logic [7:0]             spike_words,

  output logic                   read_enable,
  output logic [7:0]             read_address,
  input  logic [127:0]           read_data,

  output logic                   win_valid,
  output logic                   win_last,
  output logic [WINDOW_BITS-1:0] win_data,
  input  logic [CORES-1:0]       win_credit,

  output logic                   first_send
);

  localparam int QUEUE_DEPTH = 3;

  // read plan
  logic [7:0] sensor_left;
  logic [7:0] spike_left;
  logic [7:0] next_address;
  logic       empty_pending;
  logic       words_left;
  logic       issue;
  logic       issue_last;
  logic       send;
  logic [1:0] reserved;

  assign words_left = (sensor_left != 8'd0) | (spike_left != 8'd0);

  // Entries in flight count against the queue, and the entry that leaves in this
  // cycle is free again, so one word a cycle keeps flowing.
  assign issue = (words_left | empty_pending) & ((reserved != 2'(QUEUE_DEPTH)) | send);

  always_comb begin
    if (empty_pending) begin
      issue_last = 1'b1;
    end else if (sensor_left != 8'd0) begin
      issue_last = (sensor_left == 8'd1) & (spike_left == 8'd0);
    end else begin
      issue_last = spike_left == 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_left <= 8'd0;
      spike_left <= 8'd0;
      next_address <= 8'd0;
      empty_pending <= 1'b0;
    end else if (start) begin
      sensor_left <= sensor_words;
      spike_left <= spike_words;
      next_address <= (sensor_words == 8'd0) ? 8'd128 : 8'd0;
      empty_pending <= (sensor_words == 8'd0) & (spike_words == 8'd0);
    end else if (issue) begin
      if (empty_pending) begin
        empty_pending <= 1'b0;
      end else if (sensor_left != 8'd0) begin
        sensor_left <= sensor_left - 8'd1;
        next_address <= (sensor_left == 8'd1) ? 8'd128 : next_address + 8'd1;
      end else begin
        spike_left <= spike_left - 8'd1;
        next_address <= next_address + 8'd1;
      end
    end
  end

  // read pipeline: address register, then the macro's output
  logic read_valid;
  logic read_last;
  logic read_null;
  logic data_valid;
  logic data_last;
  logic data_null;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_enable <= issue & ~empty_pending;
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= next_address;
      read_last <= issue_last;
      read_null <= empty_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_last <= read_last;
      data_null <= read_null;
    end
  end

  // prefetch queue, which also captures the macro's output
  logic [WINDOW_BITS-1:0] entry_data [QUEUE_DEPTH];
  logic                   entry_last [QUEUE_DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [1:0]             queue_count;
  logic [WINDOW_BITS-1:0] slots;

  always_comb begin
    for (int i = 0; i < WINDOW_SLOTS; i++) begin
      slots[SLOT_BITS*i +: SLOT_BITS] = data_null ? '0 : {read_data[16*i+15], read_data[16*i +: SOURCE_BITS]};
    end
  end

  // Each entry is clocked only in the cycle that writes it. The entries are
  // registers of their own, since an array written under several clocks
  // becomes a memory in synthesis.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [WINDOW_BITS-1:0] data;
    logic                   last;

    snf_icg u_icg (
      .clk(clk),
      .rst_n(rst_n),
      .enable(data_valid && write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (data_valid && write_pointer == 2'(i)) begin
        data <= slots;
        last <= data_last;
      end
    end

    assign entry_data[i] = data;
    assign entry_last[i] = last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 2'd0;
      reserved <= 2'd0;
    end else begin
      if (data_valid) begin
        write_pointer <= (write_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (send) begin
        read_pointer <= (read_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      queue_count <= queue_count + 2'(data_valid) - 2'(send);
      reserved <= reserved + 2'(issue) - 2'(send);
    end
  end

  // credits
  logic [CORES-1:0]      credit_return;
  logic [CORES-1:0][3:0] credit_count;
  logic [CORES-1:0]      credit_available;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      credit_available[c] = (credit_count[c] != 4'd0) | credit_return[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int c = 0; c < CORES; c++) begin
        credit_count[c] <= 4'(WINDOW_BUFFER_DEPTH);
      end
    end else begin
      credit_return <= win_credit;
      for (int c = 0; c < CORES; c++) begin
        credit_count[c] <= credit_count[c] + 4'(credit_return[c]) - 4'(send);
      end
    end
  end

  // window register
  logic first_pending;

  assign send = (queue_count != 2'd0) & (&credit_available);
  assign first_send = send & first_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (start) begin
      first_pending <= 1'b1;
    end else if (send) begin
      first_pending <= 1'b0;
    end
  end

  // queue head; the pointers never reach 3
  logic [WINDOW_BITS-1:0] head_data;
  logic                   head_last;

  always_comb begin
    case (read_pointer)
      2'd0: begin
        head_data = entry_data[0];
        head_last = entry_last[0];
      end
      2'd1: begin
        head_data = entry_data[1];
        head_last = entry_last[1];
      end
      default: begin
        head_data = entry_data[2];
        head_last = entry_last[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_last <= 1'b0;
    end else begin
      win_valid <= send;
      win_last <= send & head_last;
    end
  end

  logic window_clk;

  snf_icg u_window_icg (
    .clk(clk),
    .rst_n(rst_n),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (send) begin
      win_data <= head_data;
    end
  end

endmodule
