// Neuron core: 256 neurons in four membrane banks, fed by LANES synapse
// lanes. The lanes merge their synapse lists against the window stream and
// send every match through a crossbar to the bank that holds its target.
// On a fire pulse the fire unit turns the potentials into fire masks.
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

  localparam int QUEUES = LANES * ENTRIES_PER_WORD;
  localparam int QUEUE_DEPTH = 4;
  localparam int WORD_BITS = ENTRY_BITS * ENTRIES_PER_WORD;

  // The chains are stitched in layout, so the outputs are tied low here.
  assign scan_out = '0;

  // reset
  // The reset is registered once more here so that a single flop drives
  // the partition's reset tree.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // step control inputs
  logic fire_start;
  logic done;

  always_ff @(posedge clk) begin
    if (!reset_n)
      fire_start <= 1'b0;
    else
      fire_start <= ctl_fire;
  end

  // window buffer
  logic [LANES-1:0]                  window_valid;
  logic [LANES-1:0]                  window_last;
  logic [LANES-1:0]                  window_occupied;
  logic [LANES-1:0][SOURCE_BITS-1:0] window_max;
  logic [LANES-1:0][WINDOW_BITS-1:0] window_slots;
  logic [LANES-1:0]                  window_consume;

  snf_window_buffer u_window_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .win_valid(win_valid),
    .win_last(win_last),
    .win_data(win_data),
    .win_credit(win_credit),
    .window_valid(window_valid),
    .window_last(window_last),
    .window_occupied(window_occupied),
    .window_max(window_max),
    .window_slots(window_slots),
    .window_consume(window_consume)
  );

  // configuration
  logic [15:0][POTENTIAL_BITS-1:0] threshold;
  logic [POTENTIAL_BITS-1:0]       leak;
  logic [LANES-1:0][9:0]           lane_length;
  logic [LANES-1:0]                synapse_access;
  logic                            synapse_write;
  logic                            synapse_upper;
  logic [7:0]                      synapse_address;
  logic [WORD_BITS-1:0]            synapse_write_data;
  logic [LANES-1:0][WORD_BITS-1:0] synapse_read_data;
  logic                            lane_restart;
  logic                            memory_read;
  logic                            memory_write;
  logic [7:0]                      memory_address;
  logic [POTENTIAL_BITS-1:0]       memory_write_data;
  logic [FIELD_BITS-1:0]           memory_read_data;

  snf_config u_config (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .threshold(threshold),
    .leak(leak),
    .lane_length(lane_length),
    .synapse_access(synapse_access),
    .synapse_write(synapse_write),
    .synapse_upper(synapse_upper),
    .synapse_address(synapse_address),
    .synapse_write_data(synapse_write_data),
    .synapse_read_data(synapse_read_data),
    .lane_restart(lane_restart),
    .memory_read(memory_read),
    .memory_write(memory_write),
    .memory_address(memory_address),
    .memory_write_data(memory_write_data),
    .memory_read_data(memory_read_data)
  );

  // lanes
  logic [QUEUES-1:0]       queue_full;
  logic [QUEUES-1:0]       match_push;
  logic [QUEUES-1:0][15:0] match_data;
  logic [LANES-1:0]        lane_finished;
  logic [LANES-1:0]        lane_finishing;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    snf_lane u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .lane_length(lane_length[lane]),
      .window_valid(window_valid[lane]),
      .window_last(window_last[lane]),
      .window_occupied(window_occupied[lane]),
      .window_max(window_max[lane]),
      .window_slots(window_slots[lane]),
      .window_consume(window_consume[lane]),
      .queue_full(queue_full[lane*ENTRIES_PER_WORD +: ENTRIES_PER_WORD]),
      .match_push(match_push[lane*ENTRIES_PER_WORD +: ENTRIES_PER_WORD]),
      .match_data(match_data[lane*ENTRIES_PER_WORD +: ENTRIES_PER_WORD]),
      .step_clear(done),
      .finished(lane_finished[lane]),
      .finishing(lane_finishing[lane]),
      .restart(lane_restart),
      .memory_access(synapse_access[lane]),
      .memory_write(synapse_write),
      .memory_upper(synapse_upper),
      .memory_address(synapse_address),
      .memory_write_data(synapse_write_data),
      .memory_read_data(synapse_read_data[lane])
    );
  end

  // match queues
  logic [QUEUES-1:0]       head_valid;
  logic [QUEUES-1:0][15:0] head_data;
  logic [QUEUES-1:0]       pop;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    snf_match_queue #(
      .DEPTH(QUEUE_DEPTH),
      .WIDTH(16)
    ) u_queue (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .push(match_push[q]),
      .push_data(match_data[q]),
      .pop(pop[q]),
      .head_valid(head_valid[q]),
      .head_data(head_data[q]),
      .full(queue_full[q])
    );
  end

  // crossbar
  logic [3:0]      update_valid;
  logic [3:0][4:0] update_word;
  logic [3:0]      update_half;
  logic [3:0][7:0] update_weight;

  snf_crossbar u_crossbar (
    .clk(clk),
    .rst_n(reset_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .update_valid(update_valid),
    .update_word(update_word),
    .update_half(update_half),
    .update_weight(update_weight)
  );

  // membrane banks
  logic [3:0]                       port_read_enable;
  logic [4:0]                       port_read_word;
  logic [3:0]                       port_write_enable;
  logic [4:0]                       port_write_word;
  logic [3:0][2*FIELD_BITS-1:0]     port_write_data;
  logic [3:0][2*FIELD_BITS-1:0]     port_write_mask;
  logic [3:0][2*FIELD_BITS-1:0]     bank_read_data;
  logic [3:0]                       bank_busy;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    snf_membrane_bank u_bank (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .update_valid(update_valid[bank]),
      .update_word(update_word[bank]),
      .update_half(update_half[bank]),
      .update_weight(update_weight[bank]),
      .port_read_enable(port_read_enable[bank]),
      .port_read_word(port_read_word),
      .port_write_enable(port_write_enable[bank]),
      .port_write_word(port_write_word),
      .port_write_data(port_write_data[bank]),
      .port_write_mask(port_write_mask[bank]),
      .read_data(bank_read_data[bank]),
      .busy(bank_busy[bank])
    );
  end

  // fire unit
  logic clear_finishing;

  snf_fire_unit u_fire_unit (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .fire_start(fire_start),
    .threshold(threshold),
    .leak(leak),
    .memory_read(memory_read),
    .memory_write(memory_write),
    .memory_address(memory_address),
    .memory_write_data(memory_write_data),
    .memory_read_data(memory_read_data),
    .bank_read_data(bank_read_data),
    .port_read_enable(port_read_enable),
    .port_read_word(port_read_word),
    .port_write_enable(port_write_enable),
    .port_write_word(port_write_word),
    .port_write_data(port_write_data),
    .port_write_mask(port_write_mask),
    .clear_finishing(clear_finishing),
    .spk_valid(spk_valid),
    .spk_mask(spk_mask)
  );

  // end of the accumulate phase
  // We look one cycle ahead. When every lane is past its last window, no
  // queue holds a match and no bank has an update in its read stage, the
  // write in this cycle, if any, is the last one of the timestep.
  logic accumulate_finishing;

  assign accumulate_finishing = (&(lane_finished | lane_finishing))
                                && !(|head_valid)
                                && !(|match_push)
                                && !(|bank_busy)
                                && !done;

  always_ff @(posedge clk) begin
    if (!reset_n)
      done <= 1'b0;
    else
      done <= accumulate_finishing || clear_finishing;
  end

  assign ctl_done = done;

endmodule
