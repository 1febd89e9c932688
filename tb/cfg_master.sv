`timescale 1ns/1ps
module cfg_master
  import ivanhoe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      core_edges,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_err,
  input  logic [31:0] cfg_rdata
);

  longint edges = 0;
  longint ack_core_edge = 0;
  longint ack_edge = 0;
  bit     busy = 1'b0;

  initial begin
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // drive the port directly, for a host that changes its lines while the port is in reset
  task automatic present(input bit request, input bit write, input logic [15:0] address, input logic [31:0] data);
    cfg_req   <= request;
    cfg_we    <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
  endtask

  // Raise the request on the current edge when immediate is set, so that a caller that has just
  // seen a chosen edge can place it in that cycle. With align set it waits for a clk_cfg edge whose
  // index is a multiple of 4, which fixes its phase against clk_core.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input bit align, input bit immediate,
                        output bit error, output logic [31:0] read_data, output bit aborted);
    int waited;

    while (busy) @(posedge clk);
    busy = 1'b1;
    error = 1'b0;
    read_data = '0;
    aborted = 1'b0;

    if (!immediate) begin
      @(posedge clk);
      while (cfg_ack) @(posedge clk);
      if (align) begin
        while (edges % 4 != 0) @(posedge clk);
      end
    end
    cfg_req   <= 1'b1;
    cfg_we    <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (!rst_n) begin
        cfg_req <= 1'b0;
        aborted = 1'b1;
        busy = 1'b0;
        return;
      end
      if (waited > 400) bench_fail($sformatf("register port: no acknowledge for address 0x%04h", address));
    end while (!cfg_ack);
    ack_core_edge = core_edges;
    ack_edge = edges;
    error = cfg_err;
    read_data = cfg_rdata;
    if ((write || error) && cfg_rdata != 0) begin
      bench_fail($sformatf("register port: cfg_rdata 0x%08h on a %s of 0x%04h, expected 0",
                           cfg_rdata, error ? "refused request" : "write", address));
    end
    cfg_req <= 1'b0;

    // four-phase return
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (!rst_n) begin
        aborted = 1'b1;
        busy = 1'b0;
        return;
      end
      if (waited > 400) bench_fail($sformatf("register port: cfg_ack stuck high for address 0x%04h", address));
    end while (cfg_ack);
    busy = 1'b0;
  endtask

endmodule
