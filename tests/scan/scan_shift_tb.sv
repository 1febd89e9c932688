`timescale 1ns/1ps
module scan_shift_tb;

  // chain lengths and polarities traced from the netlist under test
  `include "chains.svh"

  localparam realtime SHIFT_HALF = 5.0;
  localparam int WALK_BITS = 64;
  localparam int RANDOM_BITS = 512;
  localparam int PATTERN_BITS = 2 * WALK_BITS + RANDOM_BITS;
  localparam int REPORT_LIMIT = 3;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + PATTERN_BITS;

  logic        shift_clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;

  // shift: both clock ports on the shift clock, scan_en and test_mode high, resets released
  ivanhoe_tre dut (
    .clk_core   (shift_clock),
    .rst_core_n (1'b1),
    .clk_cfg    (shift_clock),
    .rst_cfg_n  (1'b1),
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
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (1'b1),
    .test_mode  (1'b1)
  );

  // per chain: a walking one, a walking zero at another place, then random bits to the end
  bit stream [16][CYCLES];

  initial begin
    for (int chain = 0; chain < 16; chain++) begin
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        if (bit_index < WALK_BITS) begin
          stream[chain][bit_index] = bit_index == 3 * chain + 1;
        end else if (bit_index < 2 * WALK_BITS) begin
          stream[chain][bit_index] = bit_index - WALK_BITS != 3 * chain + 2;
        end else begin
          stream[chain][bit_index] = 1'($urandom);
        end
      end
    end
  end

  int checked [16];
  int mismatches [16];

  // after edge e, scan_out[c] holds the bit that entered at edge e - length + 1, inverted if the chain inverts.
  initial begin
    automatic int failed_chains = 0;
    if (CHAIN_COUNT != 16) begin
      $fatal(1, "scan_shift_tb: FAIL, %0d chains traced, 16 expected", CHAIN_COUNT);
    end
    #1;
    for (int edge_index = 0; edge_index < CYCLES; edge_index++) begin
      for (int chain = 0; chain < 16; chain++) begin
        scan_in[chain] = stream[chain][edge_index];
      end
      #(SHIFT_HALF - 1.0) shift_clock = 1'b1;
      #SHIFT_HALF shift_clock = 1'b0;
      #1;
      for (int chain = 0; chain < 16; chain++) begin
        automatic int entered = edge_index - CHAIN_LENGTH[chain] + 1;
        logic expected;
        if (entered < 0) begin
          continue;
        end
        expected = stream[chain][entered] ^ CHAIN_INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT) begin
            $display("scan_shift_tb: chain %0d after edge %0d: scan_out %b, expected %b (bit %0d shifted in)",
                     chain, edge_index, scan_out[chain], expected, entered);
          end
        end
      end
    end

    $display("scan_shift_tb: chain  length  inverted  bits checked  mismatches  result");
    for (int chain = 0; chain < 16; chain++) begin
      $display("scan_shift_tb: %5d  %6d  %8s  %12d  %10d  %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain] ? "yes" : "no", checked[chain], mismatches[chain],
               mismatches[chain] == 0 && checked[chain] >= PATTERN_BITS ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || checked[chain] < PATTERN_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $fatal(1, "scan_shift_tb: FAIL, %0d of 16 chains", failed_chains);
    end
    $display("scan_shift_tb: PASS, 16 chains shifted %0d cycles", CYCLES);
    $finish;
  end

endmodule
