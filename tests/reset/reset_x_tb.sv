`timescale 1ns/1ps
module reset_x_tb;

  localparam realtime CORE_HALF = 0.3545;
  localparam realtime CFG_HALF = 2.0345;

  // reset timing in edges of each domain
  localparam int RESET_EDGES = 4;
  localparam int HOLD_EDGES = 8;
  localparam int RUN_CFG_EDGES = 40;

  localparam int REPORT_LIMIT = 3;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  // the reset pins are unknown until the first fall, as at power-up
  logic        rst_core_n = 1'bx;
  logic        rst_cfg_n = 1'bx;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  ivanhoe_tre dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .cap_tvalid (1'b0),
    .cap_tdata  (32'h0000_0000),
    .cap_tlast  (1'b0),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_ready  (1'b1),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (16'h0000),
    .cfg_wdata  (32'h0000_0000),
    .cfg_ack    (cfg_ack),
    .cfg_err    (cfg_err),
    .cfg_rdata  (cfg_rdata),
    .scan_in    (16'h0000),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  // free-running clocks, out of phase
  initial begin
    forever #CORE_HALF clk_core = !clk_core;
  end

  initial begin
    #1.1;
    forever #CFG_HALF clk_cfg = !clk_cfg;
  end

  // edges counted from the fall of each reset pin
  int core_edges = -1;
  int cfg_edges = -1;
  int checks = 0;
  int failures = 0;
  bit running = 1'b0;

  always @(posedge clk_core) begin
    if (core_edges >= 0) begin
      core_edges++;
    end
  end

  always @(posedge clk_cfg) begin
    if (cfg_edges >= 0) begin
      cfg_edges++;
    end
  end

  int output_failures [string];

  // every documented idle level of these outputs is 0
  task automatic check_output(string name, logic [15:0] value, logic [15:0] mask, bit idle_low, int edge_count);
    checks++;
    if ($isunknown(value & mask) || (idle_low && (value & mask) != 16'h0000)) begin
      failures++;
      if (!output_failures.exists(name)) begin
        output_failures[name] = 0;
      end
      output_failures[name]++;
      if (output_failures[name] <= REPORT_LIMIT) begin
        $error("%s is %0b at edge %0d of its clock after the reset fell (t = %0t)", name, value & mask,
               edge_count, $realtime);
      end
    end
  endtask

  // sampled half a period after each edge, once the documented reset length has passed
  always @(negedge clk_core) begin
    if (running && core_edges >= RESET_EDGES) begin
      check_output("res_valid", 16'(res_valid), 16'h0001, 1'b1, core_edges);
      check_output("res_last", 16'(res_last), 16'h0001, 1'b0, core_edges);
      check_output("scan_out", scan_out, 16'hffff, 1'b1, core_edges);
    end
  end

  always @(negedge clk_cfg) begin
    if (running && cfg_edges >= RESET_EDGES) begin
      check_output("cfg_ack", 16'(cfg_ack), 16'h0001, 1'b1, cfg_edges);
      check_output("cfg_err", 16'(cfg_err), 16'h0001, 1'b0, cfg_edges);
    end
  end

  // both pins fall between edges and rise between edges of their own clock
  initial begin
    #2.3;
    $display("reset_x_tb: before the reset res_valid %b res_last %b cfg_ack %b cfg_err %b scan_out %h", res_valid,
             res_last, cfg_ack, cfg_err, scan_out);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_edges = 0;
    cfg_edges = 0;
    running = 1'b1;

    wait (core_edges >= HOLD_EDGES && cfg_edges >= HOLD_EDGES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    $display("reset_x_tb: resets released after %0d clk_core and %0d clk_cfg edges", core_edges, cfg_edges);

    wait (cfg_edges >= HOLD_EDGES + RUN_CFG_EDGES);
    @(negedge clk_cfg);
    running = 1'b0;

    foreach (output_failures[name]) begin
      $display("reset_x_tb: %s failed %0d checks", name, output_failures[name]);
    end
    if (failures > 0) begin
      $fatal(1, "reset_x_tb: FAIL, %0d of %0d output checks failed", failures, checks);
    end
    $display("reset_x_tb: PASS, %0d output checks over %0d clk_core and %0d clk_cfg edges", checks, core_edges,
             cfg_edges);
    $finish;
  end

endmodule
