`timescale 1ns/1ps
// AXI4-Stream sink of spike beats with its own ready pattern
module tb_spike_sink #(
  parameter int DEPTH = 16384
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  import snf_tb_pkg::*;

  // expected beat {tlast, tdata} and the end marker in bit 19
  logic [19:0] expected [DEPTH];
  int expected_count = 0;
  int unsigned expected_steps = 0;

  // controls, changed by the sequences between clock edges
  bit compare = 0;
  int ready_percent = 100;
  logic [31:0] random_state = 32'h8765_4321;

  // progress
  int unsigned seen = 0;
  int unsigned steps_seen = 0;
  longint unsigned cycle = 0;
  longint unsigned last_tlast_cycle = 0;
  longint unsigned period_max = 0;
  longint unsigned period_last = 0;
  int unsigned periods = 0;

  // neurons seen firing since the last clear
  logic [1023:0] fired = '0;

  // format state of the step being received
  bit in_step = 0;
  logic [9:0] last_neuron = '0;

  initial
    tready = 1'b0;

  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++)
      expected[i] = '0;
    $readmemh(path, expected);
    expected_count = -1;
    for (int i = 0; i < DEPTH; i++)
      if (expected[i][19] === 1'b1) begin
        expected_count = i;
        break;
      end
    if (expected_count < 0)
      fail($sformatf("%s is missing or has no end marker within %0d words", path, DEPTH));
    expected_steps = 0;
    for (int i = 0; i < expected_count; i++) begin
      if ($isunknown(expected[i]))
        fail($sformatf("%s word %0d is not a hex word", path, i));
      if (expected[i][16])
        expected_steps++;
    end
  endtask

  function automatic int unsigned next_percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % 100;
  endfunction

  task automatic clear_fired();
    fired = '0;
  endtask

  task automatic restart();
    seen = 0;
    steps_seen = 0;
    periods = 0;
    period_max = 0;
    period_last = 0;
    in_step = 0;
  endtask

  function automatic string beat_text(logic last, logic [15:0] data);
    if (last)
      return $sformatf("%04h with TLAST", data);
    return $sformatf("%04h", data);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // A core-domain reset abandons the step on the wire.
    if (!rst_n)
      in_step = 0;

    if (tvalid && tready && rst_n) begin
      if ($isunknown({tdata, tlast}))
        fail($sformatf("spike beat %0d has unknown bits: %h last %b", seen, tdata, tlast));

      // format of every beat
      if (tdata[14:10] != 5'b0)
        fail($sformatf("spike beat %0d sets reserved bits: %04h", seen, tdata));
      if (tdata[15]) begin
        if (tdata != 16'h8000 || !tlast || in_step)
          fail($sformatf("spike beat %0d: the no-spike beat must be 8000 alone with TLAST, seen %s",
                         seen, beat_text(tlast, tdata)));
      end else begin
        if (in_step && tdata[9:0] <= last_neuron)
          fail($sformatf("spike beat %0d: neuron %0d after %0d, not ascending", seen, tdata[9:0],
                         last_neuron));
        last_neuron = tdata[9:0];
        fired[tdata[9:0]] = 1'b1;
      end

      if (compare) begin
        if (seen >= expected_count)
          fail($sformatf("spike beat %0d (%s) beyond the %0d expected", seen,
                         beat_text(tlast, tdata), expected_count));
        if ({tlast, tdata} !== expected[seen][16:0])
          fail($sformatf("spike beat %0d (step %0d): expected %s, seen %s", seen, steps_seen + 1,
                         beat_text(expected[seen][16], expected[seen][15:0]),
                         beat_text(tlast, tdata)));
      end

      seen++;
      in_step = !tlast;
      if (tlast) begin
        if (steps_seen > 0) begin
          period_last = cycle - last_tlast_cycle;
          if (period_last > period_max)
            period_max = period_last;
          periods++;
        end
        last_tlast_cycle = cycle;
        steps_seen++;
      end
    end

    tready <= next_percent() < ready_percent;
  end

endmodule
