module snf_core
  import snf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // window bus and credit
  input  logic                   win_valid,
  input  logic                   win_last,
  input  logic [WINDOW_BITS-1:0] win_data,
  output logic                   win_credit,

  // step control
  input  logic                   ctl_fire,
  output logic                   ctl_done,

  // configuration bus
  input  logic                   cfg_valid,
  input  logic [CFG_BITS-1:0]    cfg_data,
  output logic                   cfg_rvalid,
  output logic [CFG_RETURN_BITS-1:0] cfg_rdata,

  // fire masks
  output logic                   spk_valid,
  output logic [7:0]             spk_mask,

  // scan
  input  logic                   scan_en,
  input  logic [CORE_SCAN_CHAINS-1:0] scan_in,
  output logic [CORE_SCAN_CHAINS-1:0] scan_out
);

endmodule
