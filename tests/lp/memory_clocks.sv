`timescale 1ns/1ps
module memory_clocks #(
  parameter int MEMORIES = 15,
  parameter int REPLICA  = 10,
  parameter int SHOW     = 5
) (
  input logic                clk_core,
  input logic                scan_en,
  input logic                collision,
  input logic [MEMORIES-1:0] macro_clk,
  input logic [MEMORIES-1:0] ce_in
);

  string names [MEMORIES] = '{
    "u_front.u_capture_buffer.g_bank[0].u_sram", "u_front.u_capture_buffer.g_bank[1].u_sram",
    "u_front.u_capture_buffer.g_bank[2].u_sram", "u_front.u_capture_buffer.g_bank[3].u_sram",
    "u_front.u_capture_buffer.g_bank[4].u_sram", "u_front.u_capture_buffer.g_bank[5].u_sram",
    "u_front.u_capture_buffer.g_bank[6].u_sram", "u_front.u_capture_buffer.g_bank[7].u_sram",
    "u_front.u_capture_buffer.g_bank[8].u_sram", "u_front.u_capture_buffer.g_bank[9].u_sram",
    "u_front.u_replica_store.u_sram",
    "u_combiner.u_store.u_bank0", "u_combiner.u_store.u_bank1",
    "u_combiner.u_score.u_bank0", "u_combiner.u_score.u_bank1"
  };

  string  test_name = "";
  bit     need_frozen;
  longint edge_count = 0;
  realtime edge_time = -1.0;
  bit     in_cycle = 1'b0;

  // sampled at the edge
  logic                edge_scan;
  logic [MEMORIES-1:0] edge_ce;
  bit                  edge_frozen;

  // frozen edges from collision alone
  logic [1:0] decision = 2'b00;
  longint     frozen_count = 0;
  longint     frozen_ce_count = 0;
  longint     unknown_collision = 0;
  longint     late_collision = 0;
  bit         collision_known = 1'b0;

  longint  edges      [MEMORIES];
  longint  pulses     [MEMORIES];
  longint  expected   [MEMORIES];
  longint  mismatches [MEMORIES];
  longint  unknown_ce [MEMORIES];
  bit      known      [MEMORIES];
  int      gated_edges [MEMORIES];
  bit      gated_x     [MEMORIES];
  realtime gated_time  [MEMORIES];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    need_frozen = test_name == "collisions";
    for (int m = 0; m < MEMORIES; m++) begin
      edges[m] = 0;
      pulses[m] = 0;
      expected[m] = 0;
      mismatches[m] = 0;
      unknown_ce[m] = 0;
      known[m] = 1'b0;
      gated_edges[m] = 0;
      gated_x[m] = 1'b0;
      gated_time[m] = -1.0;
    end
  end

  // edge: values before the edge's own updates
  always @(posedge clk_core) begin
    logic sampled_collision;
    sampled_collision = $sampled(collision);
    edge_time = $realtime;
    edge_scan = $sampled(scan_en);
    edge_ce = $sampled(ce_in);
    edge_frozen = decision[1] === 1'b1;
    if (sampled_collision === 1'b0 || sampled_collision === 1'b1) collision_known = 1'b1;
    else if (collision_known) late_collision++;
    else unknown_collision++;
    decision = {decision[0], sampled_collision === 1'b1};
    in_cycle = 1'b1;
  end

  // gated rising edges, whenever they come
  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    always @(posedge macro_clk[m]) begin
      gated_edges[m]++;
      gated_time[m] = $realtime;
      if (macro_clk[m] !== 1'b1) gated_x[m] = 1'b1;
    end
  end

  // decided at the falling edge, after the rising edge has settled
  always @(negedge clk_core) begin
    if (in_cycle) begin
      edge_count++;
      if (edge_frozen) begin
        frozen_count++;
        if (edge_ce[REPLICA] === 1'b1) frozen_ce_count++;
      end
      for (int m = 0; m < MEMORIES; m++) begin
        bit    want;
        bit    pulsed;
        bit    bad;
        string why;
        edges[m]++;
        pulsed = gated_edges[m] == 1 && gated_time[m] == edge_time && !gated_x[m];
        want = edge_scan === 1'b1 || (edge_ce[m] === 1'b1 && !(m == REPLICA && edge_frozen));
        bad = 1'b0;
        if (edge_ce[m] !== 1'b0 && edge_ce[m] !== 1'b1 && !known[m]) begin
          // start-up, before reset: not decided
          unknown_ce[m]++;
          pulsed = 1'b0;
          want = 1'b0;
        end else if (edge_ce[m] !== 1'b0 && edge_ce[m] !== 1'b1) begin
          bad = 1'b1;
          why = $sformatf("ce_in %b after it was known", edge_ce[m]);
        end else if (gated_edges[m] > 1 || gated_x[m] || (gated_edges[m] == 1 && gated_time[m] != edge_time)) begin
          known[m] = 1'b1;
          bad = 1'b1;
          why = $sformatf("%0d rising edges, stray or unknown", gated_edges[m]);
        end else begin
          known[m] = 1'b1;
          if (pulsed != want) begin
            bad = 1'b1;
            why = $sformatf("%s, ce_in %b%s", pulsed ? "pulse" : "no pulse", edge_ce[m],
                            m == REPLICA && edge_frozen ? " at a frozen edge" : "");
          end
        end
        if (pulsed) pulses[m]++;
        if (want) expected[m]++;
        if (bad) begin
          mismatches[m]++;
          if (mismatches[m] <= SHOW) begin
            $display("MEMORY CLOCK MISMATCH %s edge %0d at %0.3f ns: %s", names[m], edge_count, edge_time, why);
          end
        end
        gated_edges[m] = 0;
        gated_x[m] = 1'b0;
      end
      in_cycle = 1'b0;
    end
  end

  final begin
    longint total;
    string  reasons;
    total = 0;
    reasons = "";
    for (int m = 0; m < MEMORIES; m++) begin
      $display("MEMORY CLOCKS %s: edges %0d pulses %0d expected %0d mismatches %0d start-up unknown %0d", names[m],
               edges[m], pulses[m], expected[m], mismatches[m], unknown_ce[m]);
      total += mismatches[m];
      if (pulses[m] == 0) reasons = {reasons, " no pulses of ", names[m], ";"};
    end
    $display("MEMORY CLOCKS test %s: edges %0d frozen edges %0d, replica ce_in high at %0d; collision unknown %0d",
             test_name, edge_count, frozen_count, frozen_ce_count, unknown_collision + late_collision);
    if (edge_count == 0) reasons = {reasons, " no clk_core edges;"};
    if (late_collision != 0) reasons = {reasons, $sformatf(" collision unknown at %0d edges;", late_collision)};
    if (total != 0) reasons = {reasons, $sformatf(" %0d mismatches;", total)};
    if (need_frozen && frozen_count == 0) reasons = {reasons, " no frozen edge;"};
    if (need_frozen && frozen_ce_count == 0) reasons = {reasons, " no frozen edge with replica ce_in high;"};
    if (reasons == "") $display("MEMORY CLOCKS PASS");
    else $display("MEMORY CLOCKS FAIL:%s", reasons);
  end

endmodule

bind ivanhoe_tre memory_clocks u_memory_clocks (
  .clk_core  (clk_core),
  .scan_en   (scan_en),
  .collision (u_front.u_capture_buffer.collision),
  .macro_clk ({u_combiner.u_score.u_bank1.u_macro.clk, u_combiner.u_score.u_bank0.u_macro.clk,
               u_combiner.u_store.u_bank1.u_macro.clk, u_combiner.u_store.u_bank0.u_macro.clk,
               u_front.u_replica_store.u_sram.u_macro.clk,
               u_front.u_capture_buffer.g_bank[9].u_sram.u_macro.clk,
               u_front.u_capture_buffer.g_bank[8].u_sram.u_macro.clk,
               u_front.u_capture_buffer.g_bank[7].u_sram.u_macro.clk,
               u_front.u_capture_buffer.g_bank[6].u_sram.u_macro.clk,
               u_front.u_capture_buffer.g_bank[5].u_sram.u_macro.clk,
               u_front.u_capture_buffer.g_bank[4].u_sram.u_macro.clk,
               u_front.u_capture_buffer.g_bank[3].u_sram.u_macro.clk,
               u_front.u_capture_buffer.g_bank[2].u_sram.u_macro.clk,
               u_front.u_capture_buffer.g_bank[1].u_sram.u_macro.clk,
               u_front.u_capture_buffer.g_bank[0].u_sram.u_macro.clk}),
  .ce_in     ({u_combiner.u_score.u_bank1.u_macro.ce_in, u_combiner.u_score.u_bank0.u_macro.ce_in,
               u_combiner.u_store.u_bank1.u_macro.ce_in, u_combiner.u_store.u_bank0.u_macro.ce_in,
               u_front.u_replica_store.u_sram.u_macro.ce_in,
               u_front.u_capture_buffer.g_bank[9].u_sram.u_macro.ce_in,
               u_front.u_capture_buffer.g_bank[8].u_sram.u_macro.ce_in,
               u_front.u_capture_buffer.g_bank[7].u_sram.u_macro.ce_in,
               u_front.u_capture_buffer.g_bank[6].u_sram.u_macro.ce_in,
               u_front.u_capture_buffer.g_bank[5].u_sram.u_macro.ce_in,
               u_front.u_capture_buffer.g_bank[4].u_sram.u_macro.ce_in,
               u_front.u_capture_buffer.g_bank[3].u_sram.u_macro.ce_in,
               u_front.u_capture_buffer.g_bank[2].u_sram.u_macro.ce_in,
               u_front.u_capture_buffer.g_bank[1].u_sram.u_macro.ce_in,
               u_front.u_capture_buffer.g_bank[0].u_sram.u_macro.ce_in})
);
