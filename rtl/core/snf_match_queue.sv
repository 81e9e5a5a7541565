// Match queue with a registered head, shifting on each pop
module snf_match_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  // occupied is a thermometer code, entry 0 is the head
  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // write slot with and without a pop in the same cycle
  logic [DEPTH+1:0]            padded;
  logic [DEPTH-1:0]            slot_held;
  logic [DEPTH-1:0]            slot_popped;
  logic [DEPTH-1:0][WIDTH-1:0] shifted;

  assign padded = {1'b0, occupied, 1'b1};
  assign shifted = {entries[DEPTH-1], entries[DEPTH-1:1]};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_held[i] = padded[i] && !padded[i+1];
      slot_popped[i] = padded[i+1] && !padded[i+2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupied <= '0;
    else if (pop && !push)
      occupied <= occupied >> 1;
    else if (push && !pop)
      occupied <= {occupied[DEPTH-2:0], 1'b1};
  end

  // The entries change only on a push or a pop, so their clock stops
  // while the queue is left alone.
  logic entries_clk;

  snf_icg u_icg (
    .clk(clk),
    .rst_n(rst_n),
    .enable(push || pop),
    .test_enable(scan_en),
    .gated_clk(entries_clk)
  );

  always_ff @(posedge entries_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop)
        entries[i] <= (push && slot_popped[i]) ? push_data : shifted[i];
      else if (push && slot_held[i])
        entries[i] <= push_data;
    end
  end

  assign head_valid = occupied[0];
  assign head_data = entries[0];
  assign full = occupied[DEPTH-1];

endmodule
