module tracker_tb;

  parameter int LANES = 32;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        part_valid = 1'b0;
  logic [17:0] part_i = '0;
  logic [17:0] part_q = '0;
  logic [5:0]  part_lane = '0;
  logic [2:0]  part_seg = '0;
  logic        part_last = 1'b0;
  logic        track_mode = 1'b0;
  logic        track_init = 1'b0;
  logic [10:0] init_offset = '0;
  logic [2:0]  init_bin = '0;
  logic [23:0] nco_freq = '0;
  logic [11:0] window = '0;
  logic [2:0]  bursts = 3'd1;
  logic [7:0]  iters = '0;
  logic [31:0] track_gain = '0;
  logic [31:0] lock_thr = '0;
  logic [10:0] expected = '0;
  logic        next_valid;
  logic [10:0] next_base;
  logic [1:0]  next_burst;
  logic [23:0] next_freq;
  logic        track_done;
  logic [23:0] final_freq;
  logic [19:0] final_tau;
  logic [23:0] final_rate;
  logic [23:0] final_drift;
  logic        final_locked;

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int next_count = 0;
  int done_count = 0;
  int longest = 0;
  int measure_start = 0;
  int iteration_cycles = 0;

  always #1 clk = !clk;

  tracker #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .part_valid   (part_valid),
    .part_i       (part_i),
    .part_q       (part_q),
    .part_lane    (part_lane),
    .part_seg     (part_seg),
    .part_last    (part_last),
    .track_mode   (track_mode),
    .track_init   (track_init),
    .init_offset  (init_offset),
    .init_bin     (init_bin),
    .nco_freq     (nco_freq),
    .window       (window),
    .bursts       (bursts),
    .iters        (iters),
    .track_gain   (track_gain),
    .lock_thr     (lock_thr),
    .expected     (expected),
    .next_valid   (next_valid),
    .next_base    (next_base),
    .next_burst   (next_burst),
    .next_freq    (next_freq),
    .track_done   (track_done),
    .final_freq   (final_freq),
    .final_tau    (final_tau),
    .final_rate   (final_rate),
    .final_drift  (final_drift),
    .final_locked (final_locked)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("tracker_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (!rst && next_valid) begin
      next_count++;
    end
    if (!rst && track_done) begin
      done_count++;
    end
  end

  // waits for a pulse counter to move, with a time limit
  task automatic await(ref int counter, input string name);
    int start;
    int seen;
    start = cycle;
    seen  = counter;
    while (counter == seen) begin
      @(negedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("no %s within 5000 cycles", name));
        break;
      end
    end
    if (cycle - start > longest) begin
      longest = cycle - start;
    end
  endtask

  initial begin
    string stim_name;
    string command;
    int stim_file;
    int status;
    int a, b, c, d, e, f, g, h, k;
    int next_seen;
    int done_seen;

    if (!$value$plusargs("stim=%s", stim_name)) begin
      $fatal(1, "tracker_tb: +stim= is required");
    end
    stim_file = $fopen(stim_name, "r");
    if (stim_file == 0) begin
      $fatal(1, "tracker_tb: cannot open %s", stim_name);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    forever begin
      status = $fscanf(stim_file, "%s", command);
      if (status != 1 || command == "E") begin
        break;
      end
      part_valid = 1'b0;
      part_last  = 1'b0;
      track_init = 1'b0;
      case (command)
        "T": begin
          status = $fscanf(stim_file, "%h %h %h %h %h %h %h %h %h", a, b, c, d, e, f, g, h, k);
          init_offset = 11'(a);
          init_bin    = 3'(b);
          nco_freq    = 24'(c);
          window      = 12'(d);
          bursts      = 3'(e);
          iters       = 8'(f);
          track_gain  = g;
          lock_thr    = h;
          expected    = 11'(k);
          track_init  = 1'b1;
          next_seen   = next_count;
          done_seen   = done_count;
          @(negedge clk);
        end
        "N": begin
          status = $fscanf(stim_file, "%h %h %h", a, b, c);
          await(next_count, "next_valid");
          checks++;
          if (next_count != next_seen + 1 || done_count != done_seen) begin
            fail("unexpected pulse before next_valid");
          end
          next_seen = next_count;
          if (measure_start != 0) begin
            iteration_cycles = cycle - measure_start;
          end
          if (next_base != 11'(a) || next_burst != 2'(b) || next_freq != 24'(c)) begin
            fail($sformatf("next base %0d burst %0d freq %h, expected %0d %0d %h",
                           next_base, next_burst, next_freq, a, b, c));
          end
          track_mode = 1'b1;
        end
        "P": begin
          status = $fscanf(stim_file, "%h %h %h %h %h", a, b, c, d, e);
          part_valid = 1'b1;
          part_i     = 18'(a);
          part_q     = 18'(b);
          part_lane  = 6'(c);
          part_seg   = 3'(d);
          part_last  = e[0];
          track_mode = 1'b1;
          @(negedge clk);
          if (e[0]) begin
            measure_start = cycle;
            part_valid    = 1'b0;
            part_last     = 1'b0;
            @(negedge clk);
            track_mode = 1'b0;
          end
        end
        "X": begin
          // a partial outside a tracking pass must be ignored
          status = $fscanf(stim_file, "%h %h %h %h", a, b, c, d);
          part_valid = 1'b1;
          part_i     = 18'(a);
          part_q     = 18'(b);
          part_lane  = 6'(c);
          part_seg   = 3'(d);
          track_mode = 1'b0;
          @(negedge clk);
          track_mode = 1'b1;
        end
        "I": begin
          status = $fscanf(stim_file, "%h", a);
          repeat (a) @(negedge clk);
        end
        "D": begin
          status = $fscanf(stim_file, "%h %h %h %h %h", a, b, c, d, e);
          await(done_count, "track_done");
          checks++;
          if (done_count != done_seen + 1 || next_count != next_seen) begin
            fail("unexpected pulse before track_done");
          end
          if (final_freq != 24'(a) || final_tau != 20'(b) || final_rate != 24'(c) || final_drift != 24'(d) ||
              final_locked != e[0]) begin
            fail($sformatf("final freq %h tau %h rate %h drift %h locked %0d, expected %h %h %h %h %0d",
                           final_freq, final_tau, final_rate, final_drift, final_locked, a, b, c, d, e));
          end
          repeat (3) @(negedge clk);
        end
        default: begin
          $fatal(1, "tracker_tb: unknown command %s", command);
        end
      endcase
    end

    $display("tracker_tb: %0d passes requested, %0d runs finished, longest wait %0d cycles", next_count, done_count,
             longest);
    $display("tracker_tb: %0d cycles from the last partial of a pass to the next request", iteration_cycles);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tracker_tb: FAIL");
    end
    $finish;
  end

endmodule
