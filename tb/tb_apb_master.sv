`timescale 1ns/1ps
// APB3 master of the testbench
module tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import snf_tb_pkg::*;

  localparam int MAX_WAIT_STATES = 400;

  int unsigned accesses = 0;
  int unsigned wait_min = 0;
  int unsigned wait_max = 0;
  bit busy = 0;
  realtime last_end = -1.0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // Requests change this long after a rising edge of pclk. A change right on
  // the edge is seen by the slave on that same edge in some simulators and
  // on the next one in others.
  localparam real DRIVE_DELAY_NS = 1.0;

  // One access. The setup phase starts at the next rising edge of pclk, or at
  // once when the previous access ended on this edge, which gives back-to-back
  // transfers. Response and read data are sampled at the falling edge, away
  // from the edges on which the slave changes them.
  task automatic access(
    input  bit          write,
    input  logic [11:0] address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    output response_t   response
  );
    int unsigned waits;

    if (busy)
      fail("APB master called while an access is in progress");
    busy = 1;
    read_data = 'x;

    if (last_end != $realtime) begin
      @(posedge pclk);
      #(DRIVE_DELAY_NS);
    end
    if (!presetn) begin
      response = RESP_ABANDONED;
      busy = 0;
      return;
    end

    // setup phase
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? write_data : 32'h0;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);

    // access phase
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        @(posedge pclk);
        #(DRIVE_DELAY_NS);
        psel = 1'b0;
        penable = 1'b0;
        response = RESP_ABANDONED;
        busy = 0;
        return;
      end
      if ($isunknown(pready))
        fail($sformatf("apb_pready unknown in the access phase (address 0x%03h)", address));
      if (pready)
        break;
      waits++;
      if (waits > MAX_WAIT_STATES)
        fail($sformatf("no apb_pready after %0d wait states (address 0x%03h)", waits, address));
    end

    if ($isunknown(pslverr))
      fail($sformatf("apb_pslverr unknown with apb_pready (address 0x%03h)", address));
    response = pslverr ? RESP_SLVERR : RESP_OKAY;
    read_data = prdata;
    if (!write && response == RESP_OKAY && $isunknown(prdata))
      fail($sformatf("apb_prdata unknown in an OKAY read of 0x%03h: %h", address, prdata));

    // the transfer ends on this edge
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    psel = 1'b0;
    penable = 1'b0;
    last_end = $realtime;

    if (accesses == 0 || waits < wait_min)
      wait_min = waits;
    if (waits > wait_max)
      wait_max = waits;
    accesses++;
    busy = 0;
  endtask

endmodule
