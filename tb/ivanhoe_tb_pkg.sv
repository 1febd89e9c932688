`timescale 1ns/1ps
package ivanhoe_tb_pkg;

  // register map
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0001;
  localparam logic [15:0] REG_STATUS       = 16'h0002;
  localparam logic [15:0] REG_ACQ_CFG      = 16'h0003;
  localparam logic [15:0] REG_NCO_FREQ     = 16'h0004;
  localparam logic [15:0] REG_BURST_BASE0  = 16'h0005;
  localparam logic [15:0] REG_TRACK_GAIN   = 16'h0009;
  localparam logic [15:0] REG_LOCK_THR     = 16'h000A;
  localparam logic [15:0] REG_EXPECTED     = 16'h000B;
  localparam logic [15:0] REG_CAP_BASE     = 16'h0010;
  localparam logic [15:0] REG_CAP_WORDS    = 16'h0011;
  localparam logic [15:0] REG_CAP_CTRL     = 16'h0012;
  localparam logic [15:0] REG_CAP_STATUS   = 16'h0013;
  localparam logic [15:0] REG_CAP_DROPPED  = 16'h0014;
  localparam logic [15:0] REG_STALLS       = 16'h0018;
  localparam logic [15:0] REG_BACKPRESSURE = 16'h0019;
  localparam logic [15:0] REG_REPLICA      = 16'h0100;

  localparam int BUFFER_WORDS = 2560;
  localparam int SLOT_SAMPLES = 2304;
  localparam int BANKS        = 10;
  localparam int FIFO_BEATS   = 16;

  // one failure ends the run, and a later pass line is never printed
  bit failed = 1'b0;

  function automatic void bench_fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL: %s", reason);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int slot_words(input int window);
    return (window + 255 + 3) / 4;
  endfunction

  function automatic logic [63:0] with_seq(input logic [63:0] beat, input int seq);
    logic [63:0] result;
    result = beat;
    result[59:52] = seq[7:0];
    return result;
  endfunction

endpackage
