// Crossbar from the match queues to the four membrane banks. Each bank
// arbitrates over the queue heads that target it, and the grant pops the
// queue in the same cycle. A neuron t lies in bank t[1:0], word t[7:3] and
// half t[2].
module snf_crossbar
  import snf_pkg::*;
#(
  parameter int QUEUES = LANES * ENTRIES_PER_WORD
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // queue heads, {target, weight}
  input  logic [QUEUES-1:0]       head_valid,
  input  logic [QUEUES-1:0][15:0] head_data,
  output logic [QUEUES-1:0]       pop,

  // updates into the banks
  output logic [3:0]              update_valid,
  output logic [3:0][4:0]         update_word,
  output logic [3:0]              update_half,
  output logic [3:0][7:0]         update_weight
);

  logic [3:0][QUEUES-1:0] request;
  logic [3:0][QUEUES-1:0] grant;
  logic [3:0][13:0]       selected;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_comb begin
      for (int q = 0; q < QUEUES; q++)
        request[bank][q] = head_valid[q] && head_data[q][9:8] == bank;
    end

    snf_bank_arbiter #(
      .REQUESTS(QUEUES)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[bank]),
      .grant(grant[bank])
    );

    always_comb begin
      selected[bank] = '0;
      for (int q = 0; q < QUEUES; q++)
        selected[bank] = selected[bank] | ({14{grant[bank][q]}} & {head_data[q][15:10], head_data[q][7:0]});
    end

    assign update_valid[bank] = |request[bank];
    assign update_word[bank] = selected[bank][13:9];
    assign update_half[bank] = selected[bank][8];
    assign update_weight[bank] = selected[bank][7:0];
  end

  always_comb begin
    pop = '0;
    for (int bank = 0; bank < 4; bank++)
      pop = pop | grant[bank];
  end

endmodule
