// APB slave on pclk. Every register lives in the core domain, so each access holds
// its address and data, raises the request and answers on the synchronised
// acknowledge with the core side's held read data and error flag. A new request
// rises only once the last acknowledge has fallen.
module snf_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_was_up;
  logic   core_reset_met;
  logic   starting;
  logic   responding;

  snf_sync2 u_acknowledge_sync (
    .clk(pclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // A core-domain reset that begins during the wait ends the access at once. An
  // access that starts while this side still sees the reset is answered by the core
  // side, which refuses a request that it finds raised when its reset ends.
  assign starting = (state == IDLE) & apb_psel & ~acknowledge_sync;
  assign core_reset_met = core_was_up & ~core_rst_n;
  assign responding = (state == WAIT) & (acknowledge_sync | core_reset_met);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (starting) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pslverr <= response_error;
          end else if (core_reset_met) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pslverr <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      core_was_up <= 1'b0;
    end else if (starting) begin
      core_was_up <= core_rst_n;
    end
  end

  // held request
  logic request_clk;

  snf_icg u_request_icg (
    .clk(pclk),
    .rst_n(rst_n),
    .enable(starting),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= apb_pwrite;
    request_address <= apb_paddr[11:2];
    request_data <= apb_pwdata;
  end

  // The core side's read data is stable from the acknowledge until the next
  // request, so it is taken here on the synchronised acknowledge.
  logic response_clk;

  snf_icg u_response_icg (
    .clk(pclk),
    .rst_n(rst_n),
    .enable(responding),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    apb_prdata <= acknowledge_sync ? response_data : 32'd0;
  end

  // pready drops at once when the domain enters reset.
  assign apb_pready = (state == RESPOND) & rst_n;

endmodule
