// Fire unit, which also owns the membrane banks' second port. After a reset
// it clears all 32 words of every bank. On a fire pulse it reads word w of
// all four banks for w = 0 to 31, saturates each field to 20 bits, applies
// the leak and the group threshold, writes the word back and sends the
// eight fire bits as one mask. Configuration reads and writes of single
// potentials go through the same port.
module snf_fire_unit
  import snf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               fire_start,
  input  logic [15:0][POTENTIAL_BITS-1:0]    threshold,
  input  logic [POTENTIAL_BITS-1:0]          leak,

  // configuration access, one neuron
  input  logic                               memory_read,
  input  logic                               memory_write,
  input  logic [7:0]                         memory_address,
  input  logic [POTENTIAL_BITS-1:0]          memory_write_data,
  output logic [FIELD_BITS-1:0]              memory_read_data,

  // bank port
  input  logic [3:0][2*FIELD_BITS-1:0]       bank_read_data,
  output logic [3:0]                         port_read_enable,
  output logic [4:0]                         port_read_word,
  output logic [3:0]                         port_write_enable,
  output logic [4:0]                         port_write_word,
  output logic [3:0][2*FIELD_BITS-1:0]       port_write_data,
  output logic [3:0][2*FIELD_BITS-1:0]       port_write_mask,

  output logic                               clear_finishing,
  output logic                               spk_valid,
  output logic [7:0]                         spk_mask
);

  logic fire_clk;

  // clear
  logic       clearing;
  logic [4:0] clear_word;

  // fire pipeline: read, sample, leak, compare
  logic       fire_reading;
  logic [4:0] fire_word;
  logic       sample_fire;
  logic       sample_memory;
  logic [4:0] sample_word;
  logic       data_valid;
  logic [4:0] data_word;
  logic [3:0][2*FIELD_BITS-1:0] word_data;
  logic       leaked_valid;
  logic [4:0] leaked_word;
  logic [7:0][POTENTIAL_BITS-1:0] leaked;
  logic [POTENTIAL_BITS-1:0] group_threshold;
  logic       mask_valid;
  logic [7:0] mask;
  logic [2:0] memory_field;

  logic fire_enable;

  assign fire_enable = clearing
                       || fire_start
                       || fire_reading
                       || sample_fire
                       || sample_memory
                       || data_valid
                       || leaked_valid
                       || mask_valid
                       || memory_read;

  snf_icg u_icg (
    .clk(clk),
    .rst_n(rst_n),
    .enable(fire_enable),
    .test_enable(scan_en),
    .gated_clk(fire_clk)
  );

  // sequencing
  always_ff @(posedge fire_clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_word <= '0;
      fire_reading <= 1'b0;
      fire_word <= '0;
      sample_fire <= 1'b0;
      sample_memory <= 1'b0;
      data_valid <= 1'b0;
      leaked_valid <= 1'b0;
      mask_valid <= 1'b0;
    end else begin
      if (clearing) begin
        clear_word <= clear_word + 1'b1;
        if (clear_word == 5'd31)
          clearing <= 1'b0;
      end
      if (fire_start) begin
        fire_reading <= 1'b1;
        fire_word <= '0;
      end else if (fire_reading) begin
        fire_word <= fire_word + 1'b1;
        if (fire_word == 5'd31)
          fire_reading <= 1'b0;
      end
      sample_fire <= fire_reading;
      sample_memory <= memory_read;
      data_valid <= sample_fire;
      leaked_valid <= data_valid;
      mask_valid <= leaked_valid;
    end
  end

  assign clear_finishing = clearing && clear_word == 5'd31;

  // sample the register file output
  always_ff @(posedge fire_clk) begin
    sample_word <= fire_word;
    data_word <= sample_word;
    if (sample_fire || sample_memory)
      word_data <= bank_read_data;
    if (memory_read)
      memory_field <= memory_address[2:0];
  end

  assign memory_read_data = word_data[memory_field[1:0]][memory_field[2]*FIELD_BITS +: FIELD_BITS];

  // saturate and leak
  // Neuron i of the word lies in bank i[1:0], half i[2].
  logic [7:0][POTENTIAL_BITS-1:0] leaked_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [FIELD_BITS-1:0]     field;
      logic [POTENTIAL_BITS-1:0] saturated;
      logic [POTENTIAL_BITS+1:0] extended;
      logic [POTENTIAL_BITS+1:0] difference;

      field = word_data[i % 4][(i / 4)*FIELD_BITS +: FIELD_BITS];

      if (!field[FIELD_BITS-1] && field[FIELD_BITS-2:POTENTIAL_BITS-1] != '0)
        saturated = {1'b0, {(POTENTIAL_BITS-1){1'b1}}};
      else if (field[FIELD_BITS-1] && field[FIELD_BITS-2:POTENTIAL_BITS-1] != '1)
        saturated = {1'b1, {(POTENTIAL_BITS-1){1'b0}}};
      else
        saturated = field[POTENTIAL_BITS-1:0];

      // The leak moves the potential towards zero and stops there, so the
      // result is zero wherever the sign would flip.
      extended = {{2{saturated[POTENTIAL_BITS-1]}}, saturated};
      if (saturated[POTENTIAL_BITS-1])
        difference = extended + {2'b00, leak};
      else
        difference = extended - {2'b00, leak};

      if (difference[POTENTIAL_BITS+1] != saturated[POTENTIAL_BITS-1])
        leaked_next[i] = '0;
      else
        leaked_next[i] = difference[POTENTIAL_BITS-1:0];
    end
  end

  always_ff @(posedge fire_clk) begin
    leaked_word <= data_word;
    leaked <= leaked_next;
    group_threshold <= threshold[data_word[4:1]];
  end

  // threshold and write back
  logic [7:0]                        fired;
  logic [3:0][2*FIELD_BITS-1:0]      fire_data;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fired[i] = $signed(leaked[i]) >= $signed(group_threshold);
      if (fired[i])
        fire_data[i % 4][(i / 4)*FIELD_BITS +: FIELD_BITS] = '0;
      else
        fire_data[i % 4][(i / 4)*FIELD_BITS +: FIELD_BITS] = {{(FIELD_BITS-POTENTIAL_BITS){leaked[i][POTENTIAL_BITS-1]}}, leaked[i]};
    end
  end

  always_ff @(posedge fire_clk) begin
    mask <= fired;
  end

  assign spk_valid = mask_valid;
  assign spk_mask = mask;

  // bank port
  logic [FIELD_BITS-1:0] memory_field_data;

  assign memory_field_data = {{(FIELD_BITS-POTENTIAL_BITS){memory_write_data[POTENTIAL_BITS-1]}}, memory_write_data};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      port_read_enable[bank] = fire_reading || memory_read;
      port_write_enable[bank] = clearing || leaked_valid || (memory_write && memory_address[1:0] == 2'(bank));
      if (leaked_valid)
        port_write_data[bank] = fire_data[bank];
      else if (memory_write)
        port_write_data[bank] = {memory_field_data, memory_field_data};
      else
        port_write_data[bank] = '0;
      if (clearing || leaked_valid)
        port_write_mask[bank] = '1;
      else
        port_write_mask[bank] = {{FIELD_BITS{memory_address[2]}}, {FIELD_BITS{!memory_address[2]}}};
    end
  end

  assign port_read_word = fire_reading ? fire_word : memory_address[7:3];
  assign port_write_word = clearing ? clear_word : leaked_valid ? leaked_word : memory_address[7:3];

endmodule
