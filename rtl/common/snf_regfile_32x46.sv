// 1R1W 32x46 register file wrapper (membrane banks)
module snf_regfile_32x46 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask
);

  // each port's clock only in the cycles that use it
  logic read_clk;
  logic write_clk;

  snf_icg u_read_icg (
    .clk(clk),
    .rst_n(rst_n),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  snf_icg u_write_icg (
    .clk(clk),
    .rst_n(rst_n),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_32x46 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
