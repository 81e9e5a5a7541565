// Timestep sequencing. After reset it waits for the four membrane clears, then
// starts a step by swapping the lists once the building list is complete and a run
// or single step is requested. When every core has finished accumulating and the
// spike map is free, it sends the fire pulse and collects 32 masks a core.
module snf_step_control
  import snf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             run,
  input  logic             step_pending,
  output logic             step_start,

  input  logic             sensor_segment_done,
  input  logic             spike_segment_done,
  input  logic             write_pending,

  input  logic             first_send,
  input  logic [CORES-1:0] ctl_done,
  output logic             ctl_fire,
  input  logic [CORES-1:0] mask_valid,
  output logic             fire_end,

  input  logic             spike_stream_busy,
  input  logic             spike_packer_busy,

  output logic             status_stopped,
  output logic             status_ready,
  output logic             status_accumulate,
  output logic             status_fire,
  output logic [31:0]      step_cycles,
  output logic [31:0]      step_count
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    ACCUMULATE,
    WAIT_MAP,
    FIRE
  } phase_t;

  phase_t phase;

  // core reports
  logic [CORES-1:0] done_pulse;
  logic [CORES-1:0] done_seen;
  logic             all_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pulse <= '0;
    end else begin
      done_pulse <= ctl_done;
    end
  end

  assign all_done = &(done_seen | done_pulse);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
    end else if (all_done || !(phase == CLEAR || phase == ACCUMULATE)) begin
      done_seen <= '0;
    end else begin
      done_seen <= done_seen | done_pulse;
    end
  end

  // fire masks, 32 a core
  logic [CORES-1:0][5:0] mask_count;
  logic                  masks_complete;

  always_comb begin
    masks_complete = 1'b1;
    for (int c = 0; c < CORES; c++) begin
      masks_complete = masks_complete & mask_count[c][5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fire_end) begin
      mask_count <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        mask_count[c] <= mask_count[c] + 6'(mask_valid[c]);
      end
    end
  end

  // phase sequence
  logic map_free;

  assign map_free = ~spike_stream_busy & ~spike_packer_busy;
  assign step_start = (phase == IDLE) & (run | step_pending) & sensor_segment_done
                    & spike_segment_done & ~write_pending;
  assign fire_end = (phase == FIRE) & masks_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= CLEAR;
      ctl_fire <= 1'b0;
    end else begin
      ctl_fire <= 1'b0;
      case (phase)
        CLEAR: begin
          if (all_done) begin
            phase <= IDLE;
          end
        end
        IDLE: begin
          if (step_start) begin
            phase <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (all_done) begin
            phase <= WAIT_MAP;
          end
        end
        WAIT_MAP: begin
          if (map_free) begin
            phase <= FIRE;
            ctl_fire <= 1'b1;
          end
        end
        FIRE: begin
          if (masks_complete) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= CLEAR;
        end
      endcase
    end
  end

  // The counter holds all ones in the cycle of the first window and so reads the
  // inclusive cycle count up to the last membrane write in the cycle in which the
  // last ctl_done pulse has passed the input register: ctl_done comes one cycle
  // after that write, and the register adds one more.
  logic [31:0] cycle_counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_counter <= 32'd0;
    end else if (first_send) begin
      cycle_counter <= '1;
    end else if (phase == ACCUMULATE) begin
      cycle_counter <= cycle_counter + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_cycles <= 32'd0;
    end else if (phase == ACCUMULATE && all_done) begin
      step_cycles <= cycle_counter;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= 32'd0;
    end else if (fire_end) begin
      step_count <= step_count + 32'd1;
    end
  end

  // status
  assign status_ready = phase != CLEAR;
  assign status_stopped = (phase == IDLE) & ~run & ~step_pending;
  assign status_accumulate = phase == ACCUMULATE;
  assign status_fire = phase == FIRE;

endmodule
