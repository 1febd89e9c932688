`timescale 1ns / 1ps

module drop_counter_tb;

  parameter int DROP_WIDTH = 4;

  localparam logic [DROP_WIDTH-1:0] FULL = '1;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  rst_port = 1'b1;
  logic                  cap_tvalid = 1'b0;
  logic [31:0]           cap_tdata = '0;
  logic                  cap_tlast = 1'b0;
  logic                  cap_arm = 1'b0;
  logic [11:0]           cap_base = 12'd100;
  logic [11:0]           cap_words = '0;
  logic                  cap_armed;
  logic [11:0]           cap_written;
  logic [DROP_WIDTH-1:0] cap_dropped;
  logic                  write_valid;
  logic [3:0]            write_bank;
  logic [7:0]            write_row;
  logic [63:0]           write_data;

  int checks = 0;
  int errors = 0;

  always #5 clk = !clk;

  capture #(
    .DROP_WIDTH (DROP_WIDTH)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .rst_port    (rst_port),
    .scan_en     (1'b0),
    .cap_tvalid  (cap_tvalid),
    .cap_tdata   (cap_tdata),
    .cap_tlast   (cap_tlast),
    .cap_arm     (cap_arm),
    .cap_base    (cap_base),
    .cap_words   (cap_words),
    .cap_armed   (cap_armed),
    .cap_written (cap_written),
    .cap_dropped (cap_dropped),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .write_data  (write_data)
  );

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $error("%t %s", $time, what);
    end
  endfunction

  // expected count
  // A beat sampled at edge e is registered by the port stage and counted at edge e + 1. The bench keeps its own
  // copy of the slot (four beats to a word) to know which beats are dropped.
  logic [DROP_WIDTH-1:0] expected = '0;
  int                    slot_left = 0;
  bit                    beat_seen = 1'b0;
  bit                    monitor = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      expected = '0;
      slot_left = 0;
    end else begin
      if (beat_seen) begin
        if (slot_left > 0) begin
          slot_left--;
        end else if (expected != FULL) begin
          expected++;
        end
      end
      if (cap_arm) begin
        slot_left = 4 * cap_words;
      end
    end
    beat_seen = cap_tvalid && !rst_port;
  end

  // every cycle against the expected count
  always @(negedge clk) begin
    if (monitor) begin
      check(cap_dropped === expected, $sformatf("cap_dropped %0d, expected %0d", cap_dropped, expected));
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic beats(input int count, input int gap);
    for (int beat = 0; beat < count; beat++) begin
      cap_tvalid = 1'b1;
      cap_tdata = $urandom;
      @(negedge clk);
      cap_tvalid = 1'b0;
      idle(gap);
    end
  endtask

  task automatic expect_count(input logic [DROP_WIDTH-1:0] value, input string what);
    idle(2);
    check(expected == value, $sformatf("bench count %0d %s, expected %0d", expected, what, value));
    check(cap_dropped === value, $sformatf("cap_dropped %0d %s, expected %0d", cap_dropped, what, value));
  endtask

  task automatic core_reset(input int cycles);
    rst = 1'b1;
    idle(cycles);
    rst = 1'b0;
  endtask

  initial begin
    idle(4);
    rst_port = 1'b0;
    rst = 1'b0;
    monitor = 1'b1;
    idle(2);
    expect_count('0, "after reset");

    // up to saturation, one beat at a time
    for (int beat = 1; beat <= int'(FULL); beat++) begin
      beats(1, 1);
      expect_count(DROP_WIDTH'(beat), $sformatf("after beat %0d", beat));
    end

    // held over single, back-to-back and spaced beats
    beats(1, 0);
    expect_count(FULL, "after one beat at saturation");
    beats(8, 0);
    expect_count(FULL, "after eight back-to-back beats at saturation");
    beats(3, 2);
    expect_count(FULL, "after spaced beats at saturation");

    // core reset while saturated, a single cycle long
    core_reset(1);
    expect_count('0, "after a core reset at saturation");
    beats(3, 0);
    expect_count(3, "after three beats following the reset");

    // up to one short of saturation
    beats(int'(FULL) - 4, 0);
    expect_count(FULL - 1'b1, "one short of saturation");

    // beats into an armed slot are not counted
    cap_words = 12'd3;
    cap_arm = 1'b1;
    idle(1);
    cap_arm = 1'b0;
    idle(2);
    check(cap_armed === 1'b1, "slot not armed");
    beats(10, 0);
    expect_count(FULL - 1'b1, "after ten beats into a slot of twelve");
    check(cap_armed === 1'b1, "slot disarmed before it was full");
    check(cap_written === 12'd2, $sformatf("%0d words written, expected 2", cap_written));

    // core reset one short of saturation
    core_reset(1);
    expect_count('0, "after a core reset one short of saturation");
    check(cap_armed === 1'b0, "slot still armed after the core reset");
    beats(2, 0);
    expect_count(2, "after two beats following the reset");

    // slot filled, then the beats past it are counted
    cap_arm = 1'b1;
    idle(1);
    cap_arm = 1'b0;
    idle(2);
    beats(12, 0);
    expect_count(2, "after a full slot");
    check(cap_armed === 1'b0, "slot still armed after twelve beats");
    beats(2, 0);
    expect_count(4, "after two beats past a full slot");

    monitor = 1'b0;
    if (errors == 0) begin
      $display("drop_counter_tb: PASS, %0d checks, %0d errors", checks, errors);
    end else begin
      $display("drop_counter_tb: FAIL, %0d checks, %0d errors", checks, errors);
      $fatal(1, "drop_counter_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
