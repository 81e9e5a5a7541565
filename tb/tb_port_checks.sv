`timescale 1ns/1ps
// Protocol, reset and unknown-value checks on the fabric's ports
module tb_port_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        pclk,
  input logic        presetn,
  input logic [31:0] sensor_tdata,
  input logic        sensor_tvalid,
  input logic        sensor_tlast,
  input logic        sensor_tready,
  input logic [15:0] spike_tdata,
  input logic        spike_tvalid,
  input logic        spike_tlast,
  input logic        spike_tready,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic        apb_pready,
  input logic        apb_pslverr
);

  import snf_tb_pkg::*;

  // Set by the sequences once the first reset of both domains has ended.
  bit armed = 0;

  // Reset input delayed as the fabric's two-flop synchroniser sees it, plus
  // one flop. The domain is in reset from the second clock edge after the
  // input falls until the second edge after it rises. We allow one more edge
  // for the output flops to take their reset value.
  logic core_seen1 = 1'b0;
  logic core_seen2 = 1'b0;
  logic core_seen3 = 1'b0;
  logic apb_seen1 = 1'b0;
  logic apb_seen2 = 1'b0;
  logic apb_seen3 = 1'b0;

  always @(posedge clk) begin
    core_seen1 <= rst_n;
    core_seen2 <= core_seen1;
    core_seen3 <= core_seen2;
  end

  always @(posedge pclk) begin
    apb_seen1 <= presetn;
    apb_seen2 <= apb_seen1;
    apb_seen3 <= apb_seen2;
  end

  wire core_held = !core_seen2 && !core_seen3;
  wire core_running = rst_n && core_seen1 && core_seen2 && core_seen3;
  wire apb_running = presetn && apb_seen1 && apb_seen2 && apb_seen3;

  // ports closed in core reset
  always @(posedge clk)
    if (armed && core_held) begin
      if (sensor_tready !== 1'b0)
        fail($sformatf("sensor_tready is %b in core-domain reset", sensor_tready));
      if (spike_tvalid !== 1'b0)
        fail($sformatf("spike_tvalid is %b in core-domain reset", spike_tvalid));
    end

  // no unknown control output out of reset
  always @(posedge clk)
    if (armed && core_running) begin
      if ($isunknown({sensor_tready, spike_tvalid, spike_tlast}))
        fail($sformatf("unknown control output: sensor_tready %b spike_tvalid %b spike_tlast %b",
                       sensor_tready, spike_tvalid, spike_tlast));
      if (spike_tvalid && $isunknown(spike_tdata))
        fail($sformatf("spike_tdata unknown while valid: %h", spike_tdata));
    end

  always @(posedge pclk)
    if (armed && apb_running && $isunknown({apb_pready, apb_pslverr}))
      fail($sformatf("unknown control output: apb_pready %b apb_pslverr %b", apb_pready,
                     apb_pslverr));

  // spike stream: valid held with stable data until taken
  property spike_held;
    @(posedge clk) disable iff (!armed || !core_running)
      spike_tvalid && !spike_tready |=> spike_tvalid && $stable(spike_tdata) && $stable(spike_tlast);
  endproperty

  assert property (spike_held)
    else fail($sformatf("spike beat changed or dropped before it was taken: now %04h valid %b last %b",
                        spike_tdata, spike_tvalid, spike_tlast));

  // sensor stream, the bench's own side
  property sensor_held;
    @(posedge clk) disable iff (!armed || !core_running)
      sensor_tvalid && !sensor_tready |=> sensor_tvalid && $stable(sensor_tdata) && $stable(sensor_tlast);
  endproperty

  assert property (sensor_held)
    else fail("testbench sensor source changed a beat before it was taken");

  // APB response is known when the transfer ends
  property apb_response_known;
    @(posedge pclk) disable iff (!armed || !apb_running)
      apb_psel && apb_penable && apb_pready |-> !$isunknown(apb_pslverr);
  endproperty

  assert property (apb_response_known)
    else fail("apb_pslverr unknown at the end of a transfer");

  // APB request held through the access phase, the bench's own side
  property apb_request_held;
    @(posedge pclk) disable iff (!armed || !apb_running)
      apb_psel && !(apb_penable && apb_pready) |=>
        apb_psel && apb_penable && $stable(apb_paddr) && $stable(apb_pwrite) && $stable(apb_pwdata);
  endproperty

  assert property (apb_request_held)
    else fail("testbench APB master changed a request before it ended");

endmodule
