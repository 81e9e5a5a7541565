module elmshorn_snf
  import snf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // sensor stream
  input  logic [31:0] sensor_tdata,
  input  logic        sensor_tvalid,
  input  logic        sensor_tlast,
  output logic        sensor_tready,

  // spike stream
  output logic [15:0] spike_tdata,
  output logic        spike_tvalid,
  output logic        spike_tlast,
  input  logic        spike_tready,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // scan
  input  logic        scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

endmodule
