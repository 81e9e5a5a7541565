// Register block of the core domain. Each access is checked against the access
// rules first and ends with an error and no effect if it breaks one. Fabric
// registers answer in the next cycle, and core-window accesses become
// configuration frames, which answer when the frame is sent or the read returns.
module snf_fabric_regs
  import snf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             access_start,
  input  logic             access_write,
  input  logic [11:2]      access_address,
  input  logic [31:0]      access_data,
  output logic             access_done,
  output logic [31:0]      access_read_data,
  output logic             access_error,

  output logic             run,
  output logic             step_pending,
  input  logic             step_start,

  input  logic             status_stopped,
  input  logic             status_ready,
  input  logic             status_accumulate,
  input  logic             status_fire,
  input  logic             status_spike_busy,
  input  logic             status_dropped,
  input  logic [31:0]      step_cycles,
  input  logic [31:0]      step_count,
  input  logic [15:0]      drop_order_count,
  input  logic [15:0]      drop_range_count,
  input  logic [15:0]      drop_overflow_count,
  output logic             drop_clear,

  output logic             frame_start,
  output logic             frame_write,
  output logic [CORES-1:0] frame_cores,
  output logic [5:0]       frame_offset,
  output logic [31:0]      frame_data,
  input  logic             frame_done,
  input  logic [31:0]      frame_read_data
);

  // fabric register offsets (word addresses)
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] STEP_CYCLES = 6'h02;
  localparam logic [5:0] STEP_COUNT = 6'h03;
  localparam logic [5:0] DROP_ORDER = 6'h04;
  localparam logic [5:0] DROP_RANGE = 6'h05;
  localparam logic [5:0] DROP_OVERFLOW = 6'h06;
  localparam logic [5:0] DROP_CLEAR = 6'h07;
  localparam logic [5:0] CORE_MASK = 6'h08;
  localparam logic [5:0] CONFIG = 6'h09;

  // core window offsets (word addresses), after THRESH at 0x00 to 0x0F
  localparam logic [5:0] SYN_DATA = 6'h12;
  localparam logic [5:0] MEM_DATA = 6'h14;
  localparam logic [5:0] LANE_LEN = 6'h18;

  logic [CORES-1:0] core_mask;
  logic [5:0]       offset;
  logic             fabric_space;
  logic             window_space;

  assign offset = access_address[7:2];
  assign fabric_space = access_address[11:8] == 4'h0;
  assign window_space = access_address[11:8] == 4'h1;

  // fabric register rules
  logic fabric_mapped;
  logic fabric_writable;

  always_comb begin
    case (offset)
      CTRL, CORE_MASK, DROP_CLEAR: begin
        fabric_mapped = 1'b1;
        fabric_writable = 1'b1;
      end
      STATUS, STEP_CYCLES, STEP_COUNT, DROP_ORDER, DROP_RANGE, DROP_OVERFLOW, CONFIG: begin
        fabric_mapped = 1'b1;
        fabric_writable = 1'b0;
      end
      default: begin
        fabric_mapped = 1'b0;
        fabric_writable = 1'b0;
      end
    endcase
  end

  // core window rules
  logic window_listed;
  logic window_stopped_only;

  assign window_listed = (offset <= MEM_DATA) | ((offset >= LANE_LEN) & (offset < LANE_LEN + 6'(LANES)));
  assign window_stopped_only = access_write | (offset == SYN_DATA) | (offset == MEM_DATA);

  logic fabric_error;
  logic window_error;
  logic request_error;

  assign fabric_error = ~fabric_mapped | (access_write & ~fabric_writable);
  assign window_error = (core_mask == '0) | ~status_ready | ~window_listed
                      | (window_stopped_only & ~status_stopped);
  assign request_error = (fabric_space & fabric_error) | (window_space & window_error)
                       | ~(fabric_space | window_space);

  // fabric read data
  logic [31:0] fabric_read_data;

  always_comb begin
    case (offset)
      CTRL: fabric_read_data = {30'd0, step_pending, run};
      STATUS: fabric_read_data = {26'd0, status_dropped, status_spike_busy, status_fire, status_accumulate, status_ready, status_stopped};
      STEP_CYCLES: fabric_read_data = step_cycles;
      STEP_COUNT: fabric_read_data = step_count;
      DROP_ORDER: fabric_read_data = {16'd0, drop_order_count};
      DROP_RANGE: fabric_read_data = {16'd0, drop_range_count};
      DROP_OVERFLOW: fabric_read_data = {16'd0, drop_overflow_count};
      CORE_MASK: fabric_read_data = {28'd0, core_mask};
      CONFIG: fabric_read_data = {24'd0, 4'(CORES), 4'(LANES)};
      default: fabric_read_data = 32'd0;
    endcase
  end

  // fabric writes
  logic fabric_write;

  assign fabric_write = access_start & access_write & fabric_space & ~fabric_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      core_mask <= '0;
    end else if (fabric_write && offset == CTRL) begin
      run <= access_data[0];
    end else if (fabric_write && offset == CORE_MASK) begin
      core_mask <= access_data[CORES-1:0];
    end
  end

  // A STEP write in the cycle in which a step starts asks for one more step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_pending <= 1'b0;
    end else if (fabric_write && offset == CTRL && access_data[1]) begin
      step_pending <= 1'b1;
    end else if (step_start) begin
      step_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_clear <= 1'b0;
    end else begin
      drop_clear <= fabric_write & (offset == DROP_CLEAR);
    end
  end

  // configuration frames, reads from the lowest selected core only
  logic [CORES-1:0] lowest_core;

  always_comb begin
    lowest_core = '0;
    for (int c = CORES - 1; c >= 0; c--) begin
      if (core_mask[c]) begin
        lowest_core = '0;
        lowest_core[c] = 1'b1;
      end
    end
  end

  logic waiting_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      waiting_frame <= 1'b0;
    end else begin
      frame_start <= access_start & window_space & ~window_error;
      if (frame_done) begin
        waiting_frame <= 1'b0;
      end else if (access_start && window_space && !window_error) begin
        waiting_frame <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      frame_write <= access_write;
      frame_cores <= access_write ? core_mask : lowest_core;
      frame_offset <= offset;
      frame_data <= access_data;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= (access_start & ~(window_space & ~window_error)) | (waiting_frame & frame_done);
      access_error <= access_start & request_error;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_read_data <= (fabric_space && !fabric_error) ? fabric_read_data : 32'd0;
    end else if (waiting_frame && frame_done && !frame_write) begin
      access_read_data <= frame_read_data;
    end
  end

endmodule
