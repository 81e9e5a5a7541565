`timescale 1ns/1ps
// AXI4-Stream source of sensor beats
module tb_sensor_source #(
  parameter int DEPTH = 16384
) (
  input  logic        clk,
  output logic [31:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  import snf_tb_pkg::*;

  // beat {drops, tlast, tdata} and the end marker in bit 35. Bit 33 marks a
  // beat that drops an event.
  logic [35:0] beats [DEPTH];
  int count = 0;
  int next = 0;

  // controls, changed by the sequences between clock edges
  bit enable = 0;
  int valid_percent = 100;
  bit flush = 0;
  int unsigned steps_allowed = '1;
  logic [31:0] random_state = 32'h1234_5678;

  // progress
  int unsigned sent = 0;
  int unsigned steps_offered = 0;
  int unsigned drop_beats = 0;
  logic tdrops = 1'b0;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  // xorshift, so that a seed gives the same pattern in every simulator
  function automatic int unsigned next_percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % 100;
  endfunction

  function automatic bit pending();
    return tvalid || next < count;
  endfunction

  task automatic clear();
    for (int i = 0; i < DEPTH; i++)
      beats[i] = '0;
    count = 0;
    next = 0;
    steps_offered = 0;
  endtask

  task automatic push(input logic tlast_bit, input logic [31:0] data, input bit drops = 0);
    if (count >= DEPTH)
      fail("sensor beat buffer full");
    beats[count] = {2'b00, drops, tlast_bit, data};
    count++;
  endtask

  // Reads a sensor.hex file up to its end marker.
  task automatic load(input string path);
    clear();
    $readmemh(path, beats);
    count = -1;
    for (int i = 0; i < DEPTH; i++)
      if (beats[i][35] === 1'b1) begin
        count = i;
        break;
      end
    if (count < 0)
      fail($sformatf("%s is missing or has no end marker within %0d words", path, DEPTH));
    for (int i = 0; i < count; i++)
      if ($isunknown(beats[i]))
        fail($sformatf("%s word %0d is not a hex word", path, i));
    next = 0;
    steps_offered = 0;
  endtask

  function automatic int unsigned steps_loaded();
    int unsigned steps = 0;
    for (int i = 0; i < count; i++)
      if (beats[i][32])
        steps++;
    return steps;
  endfunction

  // A beat is held until it is taken. A flush drops it, which is only done
  // while the receiving domain is in reset.
  always @(posedge clk) begin
    if (tvalid && tready && !flush) begin
      sent++;
      if (tdrops)
        drop_beats++;
    end
    if (flush) begin
      tvalid <= 1'b0;
      tlast <= 1'b0;
    end else if (!tvalid || tready) begin
      if (enable && next < count && steps_offered < steps_allowed && next_percent() < valid_percent) begin
        tdata <= beats[next][31:0];
        tlast <= beats[next][32];
        tdrops <= beats[next][33];
        tvalid <= 1'b1;
        if (beats[next][32])
          steps_offered++;
        next++;
      end else begin
        tvalid <= 1'b0;
        tlast <= 1'b0;
      end
    end
  end

endmodule
