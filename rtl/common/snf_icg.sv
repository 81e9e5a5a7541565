// Clock gate wrapper around the library's latch-based gate
module snf_icg (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Held open during reset: the flops behind the gate reset synchronously
  // and need clock edges to do so.
  logic enable_or_reset;
  assign enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable_or_reset),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
