// Configuration bus master. A write frame is a header and two data beats to every
// selected core. A read frame is a header to one core, which answers with four
// bytes, low byte first, that are collected into the read data.
module snf_cfg_master
  import snf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             frame_start,
  input  logic                             frame_write,
  input  logic [CORES-1:0]                 frame_cores,
  input  logic [5:0]                       frame_offset,
  input  logic [31:0]                      frame_data,
  output logic                             frame_done,
  output logic [31:0]                      frame_read_data,

  output logic [CORES-1:0]                 cfg_valid,
  output logic [CFG_BITS-1:0]              cfg_data,
  input  logic [CORES-1:0]                 cfg_rvalid,
  input  logic [CORES-1:0][CFG_RETURN_BITS-1:0] cfg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    LOW_HALF,
    HIGH_HALF,
    READ_RETURN
  } state_t;

  state_t state;

  // core returns
  logic [CORES-1:0]                      return_valid;
  logic [CORES-1:0][CFG_RETURN_BITS-1:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= cfg_rdata;
  end

  logic                       selected_valid;
  logic [CFG_RETURN_BITS-1:0] selected_data;

  always_comb begin
    selected_valid = 1'b0;
    selected_data = '0;
    for (int c = 0; c < CORES; c++) begin
      selected_valid = selected_valid | (frame_cores[c] & return_valid[c]);
      selected_data = selected_data | (frame_cores[c] ? return_data[c] : '0);
    end
  end

  // frame sequence
  logic [1:0] bytes_received;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_valid <= '0;
      cfg_data <= '0;
      frame_done <= 1'b0;
      bytes_received <= 2'd0;
    end else begin
      frame_done <= 1'b0;
      case (state)
        IDLE: begin
          if (frame_start) begin
            state <= frame_write ? LOW_HALF : READ_RETURN;
            cfg_valid <= frame_cores;
            cfg_data <= {frame_write, 7'd0, frame_offset, 2'b00};
            bytes_received <= 2'd0;
          end else begin
            cfg_valid <= '0;
          end
        end
        LOW_HALF: begin
          state <= HIGH_HALF;
          cfg_data <= frame_data[15:0];
        end
        HIGH_HALF: begin
          state <= IDLE;
          cfg_data <= frame_data[31:16];
          frame_done <= 1'b1;
        end
        default: begin
          cfg_valid <= '0;
          if (selected_valid) begin
            bytes_received <= bytes_received + 2'd1;
            if (bytes_received == 2'd3) begin
              state <= IDLE;
              frame_done <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ_RETURN && selected_valid) begin
      frame_read_data <= {selected_data, frame_read_data[31:8]};
    end
  end

endmodule
