// Configuration slave of one core. It collects frames from the serial
// configuration bus, performs each one in the cycle after its last beat, and
// answers a read with four beats, bits 7:0 first. Synapse words are written
// whole: entries 0 to 2 are held here and entry 3 writes the word.
module snf_config
  import snf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // configuration bus
  input  logic                                   cfg_valid,
  input  logic [CFG_BITS-1:0]                    cfg_data,
  output logic                                   cfg_rvalid,
  output logic [CFG_RETURN_BITS-1:0]             cfg_rdata,

  // settings
  output logic [15:0][POTENTIAL_BITS-1:0]        threshold,
  output logic [POTENTIAL_BITS-1:0]              leak,
  output logic [LANES-1:0][9:0]                  lane_length,

  // synapse SRAMs
  output logic [LANES-1:0]                       synapse_access,
  output logic                                   synapse_write,
  output logic                                   synapse_upper,
  output logic [7:0]                             synapse_address,
  output logic [ENTRY_BITS*ENTRIES_PER_WORD-1:0] synapse_write_data,
  input  logic [LANES-1:0][ENTRY_BITS*ENTRIES_PER_WORD-1:0] synapse_read_data,
  output logic                                   lane_restart,

  // membranes
  output logic                                   memory_read,
  output logic                                   memory_write,
  output logic [7:0]                             memory_address,
  output logic [POTENTIAL_BITS-1:0]              memory_write_data,
  input  logic [FIELD_BITS-1:0]                  memory_read_data
);

  localparam int LANE_BITS = 3;
  localparam int WORD_INDEX_BITS = 9;
  localparam int SYNAPSE_ADDRESS_BITS = LANE_BITS + WORD_INDEX_BITS + 2;
  localparam logic [SYNAPSE_ADDRESS_BITS-1:0] LAST_SYNAPSE = {LANE_BITS'(LANES-1), {WORD_INDEX_BITS{1'b1}}, 2'b11};

  // register offsets in words
  localparam logic [5:0] LEAK_OFFSET = 6'h10;
  localparam logic [5:0] SYN_ADDR_OFFSET = 6'h11;
  localparam logic [5:0] SYN_DATA_OFFSET = 6'h12;
  localparam logic [5:0] MEM_ADDR_OFFSET = 6'h13;
  localparam logic [5:0] MEM_DATA_OFFSET = 6'h14;
  localparam logic [2:0] LANE_LEN_GROUP = 3'b011;

  // input register
  logic                input_valid;
  logic [CFG_BITS-1:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    input_data <= cfg_data;
  end

  // frame assembly
  typedef enum logic [1:0] {
    HEADER,
    DATA_LOW,
    DATA_HIGH
  } frame_state_t;

  frame_state_t frame_state;
  logic         command_valid;
  logic         command_write;
  logic [5:0]   command_offset;
  logic [31:0]  command_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state <= HEADER;
      command_valid <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      if (input_valid) begin
        case (frame_state)
          HEADER: begin
            if (input_data[15])
              frame_state <= DATA_LOW;
            else
              command_valid <= 1'b1;
          end
          DATA_LOW: begin
            frame_state <= DATA_HIGH;
          end
          default: begin
            frame_state <= HEADER;
            command_valid <= 1'b1;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid && frame_state == HEADER) begin
      command_write <= input_data[15];
      command_offset <= input_data[7:2];
    end
    if (input_valid && frame_state == DATA_LOW)
      command_data[15:0] <= input_data;
    if (input_valid && frame_state == DATA_HIGH)
      command_data[31:16] <= input_data;
  end

  // decode
  logic             write_command;
  logic             read_command;
  logic             threshold_selected;
  logic [LANES-1:0] lane_length_selected;
  logic             synapse_selected;
  logic             memory_selected;

  assign write_command = command_valid && command_write;
  assign read_command = command_valid && !command_write;
  assign threshold_selected = command_offset[5:4] == 2'b00;
  assign synapse_selected = command_offset == SYN_DATA_OFFSET;
  assign memory_selected = command_offset == MEM_DATA_OFFSET;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_length_selected[lane] = command_offset == {LANE_LEN_GROUP, LANE_BITS'(lane)};
  end

  // settings, behind their own clock gate
  logic config_clk;
  logic [SYNAPSE_ADDRESS_BITS-1:0] synapse_pointer;
  logic [7:0]                      memory_pointer;
  logic [2:0][ENTRY_BITS-1:0]      held_entry;

  snf_icg u_icg (
    .clk(clk),
    .rst_n(rst_n),
    .enable(command_valid),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      threshold <= {16{{1'b0, {(POTENTIAL_BITS-1){1'b1}}}}};
      leak <= '0;
      lane_length <= '0;
      synapse_pointer <= '0;
      memory_pointer <= '0;
    end else begin
      if (write_command && threshold_selected)
        threshold[command_offset[3:0]] <= command_data[POTENTIAL_BITS-1:0];
      if (write_command && command_offset == LEAK_OFFSET)
        leak <= command_data[POTENTIAL_BITS-1:0];
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_command && lane_length_selected[lane])
          lane_length[lane] <= command_data[9:0];
      end

      if (write_command && command_offset == SYN_ADDR_OFFSET)
        synapse_pointer <= command_data[SYNAPSE_ADDRESS_BITS-1:0];
      else if (command_valid && synapse_selected)
        synapse_pointer <= (synapse_pointer == LAST_SYNAPSE) ? '0 : synapse_pointer + 1'b1;

      if (write_command && command_offset == MEM_ADDR_OFFSET)
        memory_pointer <= command_data[7:0];
      else if (command_valid && memory_selected)
        memory_pointer <= memory_pointer + 1'b1;
    end
  end

  always_ff @(posedge config_clk) begin
    for (int e = 0; e < 3; e++) begin
      if (write_command && synapse_selected && synapse_pointer[1:0] == 2'(e))
        held_entry[e] <= command_data;
    end
  end

  // synapse access
  logic [LANE_BITS-1:0] synapse_lane;
  logic                 synapse_word_access;

  assign synapse_lane = synapse_pointer[SYNAPSE_ADDRESS_BITS-1 -: LANE_BITS];
  assign synapse_word_access = command_valid && synapse_selected && (!command_write || synapse_pointer[1:0] == 2'd3);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      synapse_access[lane] = synapse_word_access && synapse_lane == LANE_BITS'(lane);
  end

  assign synapse_write = command_write;
  assign synapse_upper = synapse_pointer[WORD_INDEX_BITS+1];
  assign synapse_address = synapse_pointer[WORD_INDEX_BITS:2];
  assign synapse_write_data = {command_data, held_entry[2], held_entry[1], held_entry[0]};

  // A new word or a new length must not meet words that a lane prefetched
  // before, so every lane starts its prefetch again.
  assign lane_restart = write_command && (synapse_word_access || (|lane_length_selected));

  // membrane access
  assign memory_read = read_command && memory_selected;
  assign memory_write = write_command && memory_selected;
  assign memory_address = memory_pointer;
  assign memory_write_data = command_data[POTENTIAL_BITS-1:0];

  // register read
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (threshold_selected)
      register_value = {{(32-POTENTIAL_BITS){threshold[command_offset[3:0]][POTENTIAL_BITS-1]}}, threshold[command_offset[3:0]]};
    if (command_offset == LEAK_OFFSET)
      register_value = {{(32-POTENTIAL_BITS){1'b0}}, leak};
    if (command_offset == SYN_ADDR_OFFSET)
      register_value = {{(32-SYNAPSE_ADDRESS_BITS){1'b0}}, synapse_pointer};
    if (command_offset == MEM_ADDR_OFFSET)
      register_value = {24'b0, memory_pointer};
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_length_selected[lane])
        register_value = {22'b0, lane_length[lane]};
    end
  end

  // read pipeline
  // A read is performed in cycle 0, the SRAM and register file data arrive
  // in cycle 1, and the answer is loaded into the return register in cycle 2.
  logic                 read_first;
  logic                 read_second;
  logic                 read_synapse;
  logic                 read_memory_first;
  logic                 read_memory_second;
  logic [LANE_BITS-1:0] read_lane;
  logic [1:0]           read_entry;
  logic [31:0]          read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_first <= read_command;
      read_second <= read_first;
    end
  end

  logic [ENTRY_BITS-1:0] synapse_entry;

  always_comb begin
    synapse_entry = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_lane == LANE_BITS'(lane))
        synapse_entry = synapse_read_data[lane][read_entry*ENTRY_BITS +: ENTRY_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (read_command) begin
      read_synapse <= synapse_selected;
      read_memory_first <= memory_selected;
      read_lane <= synapse_lane;
      read_entry <= synapse_pointer[1:0];
      read_value <= register_value;
    end
    if (read_first) begin
      read_memory_second <= read_memory_first;
    end
    if (read_first && read_synapse)
      read_value <= synapse_entry;
  end

  // return beats
  logic [31:0] return_data;
  logic [3:0]  return_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      return_valid <= '0;
    else if (read_second)
      return_valid <= 4'b1111;
    else
      return_valid <= return_valid >> 1;
  end

  always_ff @(posedge clk) begin
    if (read_second) begin
      if (read_memory_second)
        return_data <= {{(32-FIELD_BITS){memory_read_data[FIELD_BITS-1]}}, memory_read_data};
      else
        return_data <= read_value;
    end else begin
      return_data <= return_data >> CFG_RETURN_BITS;
    end
  end

  assign cfg_rvalid = return_valid[0];
  assign cfg_rdata = return_data[CFG_RETURN_BITS-1:0];

endmodule
