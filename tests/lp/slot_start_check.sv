`timescale 1ns/1ps
module slot_start_check (
  input logic       clk,
  input logic       feed_clk,
  input logic       scan_en,
  input logic       rst,
  input logic       run_start,
  input logic       run_busy,
  input logic [7:0] slot_cycle
);

  string where = $sformatf("%m");
  string test_name = "";
  int    starts = 0;
  int    from_reset = 0;
  int    from_run = 0;
  int    at_count [256];
  int    feed_edges = 0;

  // a reset has reached the feed, and no run has started since
  bit armed = 1'b0;
  bit fresh = 1'b0;

  // a run start was taken and run_busy has not fallen since
  bit         running = 1'b0;
  logic [7:0] held;

  // values before the coming clk edge
  bit         have_before = 1'b0;
  logic       before_rst;
  logic       before_start;
  logic       before_scan;
  logic [7:0] before_slot;
  logic       busy_last;

  initial void'($value$plusargs("test=%s", test_name));

  task automatic fail(input string why);
    $fatal(1, "SLOT START FAIL in %s, test %s at %0.3f ns, run start %0d: %s", where, test_name, $realtime, starts + 1,
           why);
  endtask

  always @(posedge feed_clk) feed_edges++;

  // Judged at the falling edge on the values held before the rising one, since the checker cannot rely on
  // sampling order at the rising edge in both simulators. Every register involved is on a rising edge.
  always @(negedge clk) begin
    if (have_before && feed_edges != 0 && before_rst === 1'b1) begin
      armed = 1'b1;
      fresh = 1'b1;
      running = 1'b0;
    end else if (have_before && armed && before_start !== 1'b0) begin
      if (before_start !== 1'b1) fail($sformatf("run_start is %b", before_start));
      if (before_scan !== 1'b0) fail($sformatf("scan_en is %b", before_scan));
      if (feed_edges == 0) fail("the feed clock did not run in the cycle of the run start");
      if ($isunknown(before_slot)) fail($sformatf("slot count %b", before_slot));
      if (before_slot == 8'd2) fail("slot count 2");
      if (fresh) begin
        if (before_slot != 8'd0) fail($sformatf("slot count %0d at the first run start after reset, expected 0",
                                                before_slot));
        from_reset++;
      end else begin
        if (running) fail("the previous run had not ended (run_busy has not fallen since its start)");
        if (before_slot != held) fail($sformatf("slot count %0d, expected %0d as at the end of the previous run",
                                                before_slot, held));
        from_run++;
      end
      at_count[before_slot]++;
      starts++;
      fresh = 1'b0;
      running = 1'b1;
    end

    // end of a run: the slot count just after the edge at which run_busy fell
    if (running && busy_last === 1'b1 && run_busy === 1'b0) begin
      if ($isunknown(slot_cycle)) fail($sformatf("slot count %b at the end of a run", slot_cycle));
      held = slot_cycle;
      running = 1'b0;
    end else if (running && run_busy !== 1'b0 && run_busy !== 1'b1) begin
      fail($sformatf("run_busy is %b during a run", run_busy));
    end

    busy_last = run_busy;
    before_rst = rst;
    before_start = run_start;
    before_scan = scan_en;
    before_slot = slot_cycle;
    have_before = 1'b1;
    feed_edges = 0;
  end

  final begin
    string counts;
    counts = "";
    foreach (at_count[count]) begin
      if (at_count[count] != 0) counts = {counts, $sformatf(" %0d (%0d)", count, at_count[count])};
    end
    $display("SLOT START CHECKED %0d run starts in %s, test %s: %0d after reset, %0d after a run; slot counts%s",
             starts, where, test_name, from_reset, from_run, counts == "" ? " none" : counts);
  end

endmodule

// run_busy is the parent's, which the feed does not see
bind lane_feed slot_start_check u_slot_start_check (
  .clk         (clk),
  .feed_clk    (feed_clk),
  .scan_en     (scan_en),
  .rst         (rst),
  .run_start   (run_start),
  .run_busy    (front.run_busy),
  .slot_cycle  (slot_cycle)
);
