// The proofs start in reset, and started is high from the second cycle on.
// The including module provides clk and rst_n.
logic started = 1'b0;

always_ff @(posedge clk) begin
  started <= 1'b1;
end

always_comb begin
  if (!started)
    assume (!rst_n);
end
