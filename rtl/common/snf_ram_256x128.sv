// Single-port 256x128 SRAM wrapper (event list, synapses)
module snf_ram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro's clock pin draws its full internal power on every edge, so
  // it is gated to the cycles that access it. Read data then holds between
  // accesses, where the macro would drive unknown bits.
  logic macro_clk;

  snf_icg u_icg (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
