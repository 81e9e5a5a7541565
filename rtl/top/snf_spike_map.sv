// Spike map: the fire masks of the four cores, 256 bits a core
module snf_spike_map
  import snf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [CORES-1:0]    spk_valid,
  input  logic [CORES-1:0][7:0] spk_mask,

  output logic [CORES-1:0]    mask_valid,
  output logic [1023:0]       map_bits,
  output logic [127:0]        octet_flags
);

  logic [CORES-1:0][7:0] mask;

  // core inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= '0;
    end else begin
      mask_valid <= spk_valid;
    end
  end

  always_ff @(posedge clk) begin
    mask <= spk_mask;
  end

  // The masks arrive for w = 0 to 31 in order, so each core's part is a shift
  // register of octets, and after 32 masks the first one sits in bits 7:0. The map
  // is read only after a fire phase has filled it, so it needs no reset.
  for (genvar c = 0; c < CORES; c++) begin : g_core
    logic         map_clk;
    logic [255:0] bits;
    logic [31:0]  flags;

    snf_icg u_icg (
      .clk(clk),
      .rst_n(rst_n),
      .enable(mask_valid[c]),
      .test_enable(scan_en),
      .gated_clk(map_clk)
    );

    always_ff @(posedge map_clk) begin
      bits <= {mask[c], bits[255:8]};
      flags <= {|mask[c], flags[31:1]};
    end

    assign map_bits[256*c +: 256] = bits;
    assign octet_flags[32*c +: 32] = flags;
  end

endmodule
