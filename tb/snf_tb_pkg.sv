`timescale 1ns/1ps
// Register map, status bits and failure reporting of the testbench
package snf_tb_pkg;

  // fabric registers
  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_STEP_CYCLES   = 12'h008;
  localparam logic [11:0] ADDR_STEP_COUNT    = 12'h00C;
  localparam logic [11:0] ADDR_DROP_ORDER    = 12'h010;
  localparam logic [11:0] ADDR_DROP_RANGE    = 12'h014;
  localparam logic [11:0] ADDR_DROP_OVERFLOW = 12'h018;
  localparam logic [11:0] ADDR_DROP_CLEAR    = 12'h01C;
  localparam logic [11:0] ADDR_CORE_MASK     = 12'h020;
  localparam logic [11:0] ADDR_CONFIG        = 12'h024;

  // core window
  localparam logic [11:0] ADDR_THRESH   = 12'h100;
  localparam logic [11:0] ADDR_LEAK     = 12'h140;
  localparam logic [11:0] ADDR_SYN_ADDR = 12'h144;
  localparam logic [11:0] ADDR_SYN_DATA = 12'h148;
  localparam logic [11:0] ADDR_MEM_ADDR = 12'h14C;
  localparam logic [11:0] ADDR_MEM_DATA = 12'h150;
  localparam logic [11:0] ADDR_LANE_LEN = 12'h160;

  // CTRL and STATUS bits
  localparam logic [31:0] CTRL_RUN = 32'h01;
  localparam logic [31:0] CTRL_STEP = 32'h02;
  localparam logic [31:0] STATUS_STOPPED = 32'h01;
  localparam logic [31:0] STATUS_READY = 32'h02;
  localparam logic [31:0] STATUS_ACCUMULATE = 32'h04;
  localparam logic [31:0] STATUS_FIRE = 32'h08;
  localparam logic [31:0] STATUS_SPIKE_BUSY = 32'h10;
  localparam logic [31:0] STATUS_DROPPED = 32'h20;
  localparam logic [31:0] STATUS_ALL = 32'h1F;

  localparam logic [31:0] THRESH_RESET = 32'h0007_FFFF;
  localparam logic [13:0] NEURON_BASE = 14'h3C00;

  typedef enum int {
    RESP_OKAY,
    RESP_SLVERR,
    RESP_ABANDONED
  } response_t;

  function automatic string response_name(response_t response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      default: return "abandoned";
    endcase
  endfunction

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // The first failure ends the run, so the last lines name it.
  function automatic void fail(string message);
    $display("BENCH FAIL: %s (at %0.3f ns)", message, now_ns());
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", now_ns(), message);
  endfunction

endpackage
