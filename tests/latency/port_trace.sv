`timescale 1ns/1ps
module port_trace (
  input logic        clk_core,
  input logic        clk_cfg,
  input logic        res_valid,
  input logic [63:0] res_data,
  input logic        res_last,
  input logic        res_ready,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [15:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        cfg_ack,
  input logic        cfg_err,
  input logic [31:0] cfg_rdata
);

  int     trace = 0;
  string  path;
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  initial begin
    if (!$value$plusargs("latency_trace=%s", path)) begin
      $error("port_trace: no +latency_trace=FILE given");
    end else begin
      trace = $fopen(path, "w");
      if (trace == 0) $error("port_trace: cannot write %s", path);
      else $fdisplay(trace, "trace ivanhoe_tre");
    end
  end

  // result beats, numbered by the clk_core edge that takes them
  always @(posedge clk_core) begin
    if (trace != 0 && res_valid && res_ready) begin
      $fdisplay(trace, "res %0d %016h %0d", core_cycle, res_data, res_last);
    end
    core_cycle <= core_cycle + 1;
  end

  // register accesses, one line when the acknowledge falls
  bit          requested = 1'b0;
  bit          acknowledged = 1'b0;
  bit          dropped = 1'b0;
  longint      request_edge;
  longint      ack_edge;
  longint      drop_edge;
  longint      request_core_cycle;
  longint      ack_core_cycle;
  bit          write;
  logic [15:0] address;
  logic [31:0] write_data;
  logic        error;
  logic [31:0] read_data;

  always @(posedge clk_cfg) begin
    if (!requested && cfg_req) begin
      requested = 1'b1;
      request_edge = cfg_cycle;
      request_core_cycle = core_cycle;
      write = cfg_we;
      address = cfg_addr;
      write_data = cfg_wdata;
    end
    if (requested && !acknowledged && cfg_ack) begin
      acknowledged = 1'b1;
      ack_edge = cfg_cycle;
      ack_core_cycle = core_cycle;
      error = cfg_err;
      read_data = cfg_rdata;
    end
    if (acknowledged && !dropped && !cfg_req) begin
      dropped = 1'b1;
      drop_edge = cfg_cycle;
    end
    if (dropped && !cfg_ack) begin
      if (trace != 0) begin
        $fdisplay(trace, "cfg %0d %0d %0d %0d %0d %0d %s %04h %08h %0d %08h", request_core_cycle, ack_core_cycle,
                  request_edge, ack_edge, drop_edge, cfg_cycle, write ? "w" : "r", address, write_data, error,
                  read_data);
      end
      requested = 1'b0;
      acknowledged = 1'b0;
      dropped = 1'b0;
    end
    cfg_cycle <= cfg_cycle + 1;
  end

  final begin
    if (trace != 0) begin
      $fdisplay(trace, "end %0d %0d", core_cycle, cfg_cycle);
      $fclose(trace);
    end
  end

endmodule

bind ivanhoe_tre port_trace u_port_trace (.*);
