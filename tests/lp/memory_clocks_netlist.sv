`timescale 1ns/1ps
module memory_clocks_netlist #(
  parameter int    MEMORIES = 15,
  parameter string NAMES [MEMORIES] = '{default: ""},
  parameter int    REPLICA  = 10,
  parameter int    PARTIAL  = 11,
  parameter int    SCORE    = 13,
  parameter int    SHOW     = 5
) (
  input logic                clk_core,
  input logic                scan_en,
  input logic                stall_decision,
  input logic [MEMORIES-1:0] macro_clk,
  input logic [MEMORIES-1:0] ce_in
);

  localparam int CLASSES = 4;
  localparam string CLASS_NAMES [CLASSES] = '{"capture", "replica", "partial", "score"};

  function automatic int class_of(input int memory);
    if (memory < REPLICA) return 0;
    if (memory < PARTIAL) return 1;
    if (memory < SCORE) return 2;
    return 3;
  endfunction

  string  test_name = "";
  bit     need_frozen;
  longint edge_count = 0;
  realtime edge_time = -1.0;
  bit     high_phase = 1'b0;
  bit     in_cycle = 1'b0;

  // sampled at the rising edge
  logic                edge_scan;
  logic [MEMORIES-1:0] edge_ce;
  bit                  edge_frozen;

  // The stall decision holds the collision of one edge earlier, and the region's run enable follows it one edge
  // later, so an edge is frozen when the decision was high at the edge before it.
  logic   last_decision = 1'b0;
  bit     decision_known = 1'b0;
  longint decision_startup = 0;
  longint decision_unknown = 0;
  longint frozen_count = 0;
  longint frozen_access = 0;
  longint frozen_pulses = 0;

  longint edges      [MEMORIES];
  longint pulses     [MEMORIES];
  longint accesses   [MEMORIES];
  longint expected   [MEMORIES];
  longint wrong      [MEMORIES];
  longint extra      [MEMORIES];
  longint ce_unknown [MEMORIES];
  longint startup    [MEMORIES];
  bit     known      [MEMORIES];

  // rising edges of each macro clock since the last decision
  int window_edges  [MEMORIES];
  int stray_edges   [MEMORIES];
  int unknown_edges [MEMORIES];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    need_frozen = test_name == "collisions";
    for (int m = 0; m < MEMORIES; m++) begin
      edges[m] = 0;
      pulses[m] = 0;
      accesses[m] = 0;
      expected[m] = 0;
      wrong[m] = 0;
      extra[m] = 0;
      ce_unknown[m] = 0;
      startup[m] = 0;
      known[m] = 1'b0;
      window_edges[m] = 0;
      stray_edges[m] = 0;
      unknown_edges[m] = 0;
    end
  end

  // rising edge of clk_core: values before the edge's own updates
  always @(posedge clk_core) begin
    logic decision;
    decision = $sampled(stall_decision);
    edge_time = $realtime;
    edge_scan = $sampled(scan_en);
    edge_ce = $sampled(ce_in);
    edge_frozen = last_decision === 1'b1;
    if (decision === 1'b0 || decision === 1'b1) decision_known = 1'b1;
    else if (decision_known) decision_unknown++;
    else decision_startup++;
    last_decision = decision;
    high_phase = 1'b1;
    in_cycle = 1'b1;
  end

  // macro clock edges, counted by the phase of clk_core they fall in
  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    always @(posedge macro_clk[m]) begin
      if (macro_clk[m] !== 1'b1) unknown_edges[m]++;
      else if (high_phase) window_edges[m]++;
      else stray_edges[m]++;
    end
  end

  // The cycle is decided at the falling edge, so that a pulse delayed by the clock tree still counts for the
  // rising edge before it.
  always @(negedge clk_core) begin
    high_phase = 1'b0;
    if (in_cycle) begin
      edge_count++;
      if (edge_frozen) begin
        frozen_count++;
        if (edge_ce[REPLICA] === 1'b1) frozen_access++;
      end
      for (int m = 0; m < MEMORIES; m++) begin
        bit    want;
        bit    pulsed;
        string why;
        edges[m]++;
        pulsed = window_edges[m] == 1 && stray_edges[m] == 0 && unknown_edges[m] == 0;
        want = edge_scan === 1'b1 || (edge_ce[m] === 1'b1 && !(m == REPLICA && edge_frozen));
        why = "";
        if (edge_ce[m] !== 1'b0 && edge_ce[m] !== 1'b1 && !known[m]) begin
          // before reset
          startup[m]++;
          pulsed = 1'b0;
          want = 1'b0;
        end else if (edge_ce[m] !== 1'b0 && edge_ce[m] !== 1'b1) begin
          ce_unknown[m]++;
          why = $sformatf("ce_in %b after it was known", edge_ce[m]);
        end else if (window_edges[m] > 1 || stray_edges[m] != 0 || unknown_edges[m] != 0) begin
          known[m] = 1'b1;
          extra[m]++;
          why = $sformatf("%0d rising edges in the high phase, %0d in the low phase before it, %0d unknown",
                          window_edges[m], stray_edges[m], unknown_edges[m]);
        end else begin
          known[m] = 1'b1;
          if (pulsed != want) begin
            wrong[m]++;
            why = $sformatf("%s, ce_in %b%s", pulsed ? "pulse" : "no pulse", edge_ce[m],
                            m == REPLICA && edge_frozen ? " at a frozen edge" : "");
          end
        end
        if (known[m] && edge_ce[m] === 1'b1) accesses[m]++;
        if (pulsed) pulses[m]++;
        if (pulsed && m == REPLICA && edge_frozen) frozen_pulses++;
        if (want) expected[m]++;
        if (why != "" && wrong[m] + extra[m] + ce_unknown[m] <= SHOW) begin
          $display("MEMORY CLOCK MISMATCH %s edge %0d at %0.3f ns: %s", NAMES[m], edge_count, edge_time, why);
        end
        window_edges[m] = 0;
        stray_edges[m] = 0;
        unknown_edges[m] = 0;
      end
      in_cycle = 1'b0;
    end
  end

  final begin
    longint class_count      [CLASSES];
    longint class_pulses     [CLASSES];
    longint class_accesses   [CLASSES];
    longint class_expected   [CLASSES];
    longint class_mismatches [CLASSES];
    longint total;
    string  counts;
    string  reasons;
    for (int c = 0; c < CLASSES; c++) begin
      class_count[c] = 0;
      class_pulses[c] = 0;
      class_accesses[c] = 0;
      class_expected[c] = 0;
      class_mismatches[c] = 0;
    end
    total = 0;
    reasons = "";

    // each macro
    for (int m = 0; m < MEMORIES; m++) begin
      longint mismatches;
      int     c;
      mismatches = wrong[m] + extra[m] + ce_unknown[m];
      c = class_of(m);
      $display("MEMORY CLOCK %s: %s", NAMES[m],
               {$sformatf("edges %0d pulses %0d accesses %0d expected %0d ", edges[m], pulses[m], accesses[m],
                          expected[m]),
                $sformatf("mismatches %0d (wrong %0d, extra edges %0d, ce_in unknown %0d) start-up unknown %0d",
                          mismatches, wrong[m], extra[m], ce_unknown[m], startup[m])});
      class_count[c]++;
      class_pulses[c] += pulses[m];
      class_accesses[c] += accesses[m];
      class_expected[c] += expected[m];
      class_mismatches[c] += mismatches;
      total += mismatches;
      if (pulses[m] == 0) reasons = {reasons, " no pulses of ", NAMES[m], ";"};
    end
    $display("MEMORY CLOCK stall decision: unknown at %0d start-up edges and %0d later edges", decision_startup,
             decision_unknown);

    // verdict
    counts = {$sformatf("test %s, edges %0d, frozen %0d, ", test_name, edge_count, frozen_count),
              $sformatf("frozen with a replica access %0d, replica pulses at frozen edges %0d", frozen_access,
                        frozen_pulses)};
    for (int c = 0; c < CLASSES; c++) begin
      counts = {counts, $sformatf(", %s (%0d) pulses %0d accesses %0d expected %0d mismatches %0d", CLASS_NAMES[c],
                                  class_count[c], class_pulses[c], class_accesses[c], class_expected[c],
                                  class_mismatches[c])};
    end
    if (edge_count == 0) reasons = {reasons, " no clk_core edges;"};
    if (edge_count != 0 && !decision_known) reasons = {reasons, " stall decision never known;"};
    if (decision_unknown != 0) reasons = {reasons, $sformatf(" stall decision unknown at %0d edges;", decision_unknown)};
    if (total != 0) reasons = {reasons, $sformatf(" %0d mismatches;", total)};
    if (need_frozen && frozen_access == 0) reasons = {reasons, " no frozen edge with a replica access;"};
    if (reasons == "") $display("MEMORY CLOCKS PASS: %s", counts);
    else $display("MEMORY CLOCKS FAIL:%s %s", reasons, counts);
  end

endmodule
