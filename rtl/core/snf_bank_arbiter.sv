// Round-robin arbiter of one membrane bank
module snf_bank_arbiter #(
  parameter int REQUESTS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [REQUESTS-1:0] request,
  output logic [REQUESTS-1:0] grant
);

  // requests above the last grant
  logic [REQUESTS-1:0] priority_mask;
  logic [REQUESTS-1:0] masked;
  logic [REQUESTS-1:0] masked_first;
  logic [REQUESTS-1:0] request_first;
  logic [REQUESTS-1:0] above_grant;

  assign masked = request & priority_mask;

  always_comb begin
    logic masked_seen;
    logic request_seen;
    masked_seen = 1'b0;
    request_seen = 1'b0;
    for (int i = 0; i < REQUESTS; i++) begin
      masked_first[i] = masked[i] && !masked_seen;
      request_first[i] = request[i] && !request_seen;
      masked_seen = masked_seen || masked[i];
      request_seen = request_seen || request[i];
    end
  end

  assign grant = (|masked) ? masked_first : request_first;

  always_comb begin
    logic granted;
    granted = 1'b0;
    for (int i = 0; i < REQUESTS; i++) begin
      above_grant[i] = granted;
      granted = granted || grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_mask <= '1;
    else if (|request)
      priority_mask <= above_grant;
  end

endmodule
