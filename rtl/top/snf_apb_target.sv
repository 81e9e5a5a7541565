// Core side of the APB handshake. A request that is already raised when the reset
// ends is refused with an error, so a request that straddles a core-domain reset is
// never performed twice. The read data and error flag are held without reset until
// the next access. A request that falls before its access is finished comes from an
// APB-side reset and gets no acknowledge.
module snf_apb_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_write,
  input  logic [11:2] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic        access_start,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    BUSY,
    HOLD
  } state_t;

  state_t state;
  logic   request_sync;
  logic   taking;
  logic   abandoned;

  snf_sync2 u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign taking = (state == IDLE) & request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= taking;
      case (state)
        WAIT_LOW: begin
          if (!request_sync) begin
            state <= IDLE;
          end else begin
            state <= HOLD;
            acknowledge <= 1'b1;
          end
        end
        IDLE: begin
          abandoned <= 1'b0;
          if (request_sync) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          abandoned <= abandoned | ~request_sync;
          if (access_done && (abandoned || !request_sync)) begin
            state <= IDLE;
          end else if (access_done) begin
            state <= HOLD;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // captured request
  logic access_clk;

  snf_icg u_access_icg (
    .clk(clk),
    .rst_n(rst_n),
    .enable(taking),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_data;
  end

  // The held response has no reset, so an access acknowledged just before a
  // core-domain reset still returns what was read. A request refused after reset
  // sets only the error flag.
  always_ff @(posedge clk) begin
    if (state == BUSY && access_done) begin
      response_data <= access_read_data;
      response_error <= access_error;
    end else if (state == WAIT_LOW && request_sync) begin
      response_error <= 1'b1;
    end
  end

endmodule
