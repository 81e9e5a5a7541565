// Membrane bank: one 32x46 register file with two 23-bit potentials a word
// and its read-modify-write pipeline. An update presents its read address in
// its first cycle, and in its second the read data goes straight into the
// adder and the sum is written under the half's mask. An update to the same
// word and half as the one a cycle ahead takes that update's sum instead.
module snf_membrane_bank
  import snf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // granted update
  input  logic                  update_valid,
  input  logic [4:0]            update_word,
  input  logic                  update_half,
  input  logic [7:0]            update_weight,

  // clear, fire and configuration port
  input  logic                  port_read_enable,
  input  logic [4:0]            port_read_word,
  input  logic                  port_write_enable,
  input  logic [4:0]            port_write_word,
  input  logic [2*FIELD_BITS-1:0] port_write_data,
  input  logic [2*FIELD_BITS-1:0] port_write_mask,
  output logic [2*FIELD_BITS-1:0] read_data,

  output logic                  busy
);

  logic bank_clk;

  // read stage
  logic             read_valid;
  logic [4:0]       read_word;
  logic             read_half;
  logic [7:0]       read_weight;

  // add stage
  logic             add_valid;
  logic [4:0]       add_word;
  logic             add_half;
  logic [7:0]       add_weight;
  logic             add_forward;
  logic [FIELD_BITS-1:0] previous_sum;

  snf_icg u_icg (
    .clk(clk),
    .rst_n(rst_n),
    .enable(update_valid || read_valid || add_valid),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      read_valid <= update_valid;
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    read_word <= update_word;
    read_half <= update_half;
    read_weight <= update_weight;
    add_word <= read_word;
    add_half <= read_half;
    add_weight <= read_weight;
    add_forward <= read_valid && add_valid && read_word == add_word && read_half == add_half;
  end

  // accumulate
  // The register file's read data feeds the adder without a register. This
  // is the one SRAM output that is not captured first, and it has its own
  // timing budget.
  logic [2*FIELD_BITS-1:0] array_data;
  logic [FIELD_BITS-1:0]   operand;
  logic [FIELD_BITS-1:0]   sum;

  assign operand = add_forward ? previous_sum
                 : add_half ? array_data[2*FIELD_BITS-1:FIELD_BITS]
                 : array_data[FIELD_BITS-1:0];
  assign sum = operand + {{(FIELD_BITS-8){add_weight[7]}}, add_weight};

  always_ff @(posedge bank_clk) begin
    previous_sum <= sum;
  end

  // register file
  logic                    array_read_enable;
  logic [4:0]              array_read_word;
  logic                    array_write_enable;
  logic [4:0]              array_write_word;
  logic [2*FIELD_BITS-1:0] array_write_data;
  logic [2*FIELD_BITS-1:0] array_write_mask;

  assign array_read_enable = read_valid || port_read_enable;
  assign array_read_word = read_valid ? read_word : port_read_word;
  assign array_write_enable = add_valid || port_write_enable;
  assign array_write_word = add_valid ? add_word : port_write_word;
  assign array_write_data = add_valid ? {sum, sum} : port_write_data;
  assign array_write_mask = add_valid ? {{FIELD_BITS{add_half}}, {FIELD_BITS{!add_half}}} : port_write_mask;

  snf_regfile_32x46 u_membrane (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_enable(array_read_enable),
    .read_addr(array_read_word),
    .read_data(array_data),
    .write_enable(array_write_enable),
    .write_addr(array_write_word),
    .write_data(array_write_data),
    .write_mask(array_write_mask)
  );

  assign read_data = array_data;
  assign busy = read_valid;

endmodule
