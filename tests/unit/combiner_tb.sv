module combiner_tb;

  parameter int LANES = 32;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         part_valid = 1'b0;
  logic [17:0]  part_i = '0;
  logic [17:0]  part_q = '0;
  logic [5:0]   part_lane = '0;
  logic [2:0]   part_seg = '0;
  logic [7:0]   part_group = '0;
  logic [1:0]   part_burst = '0;
  logic         part_last = 1'b0;
  logic         acq_start = 1'b0;
  logic [11:0]  acq_window = '0;
  logic [2:0]   acq_bursts = 3'd1;
  logic         track_mode = 1'b0;
  logic         peaks_valid;
  logic [127:0] peak_score;
  logic [43:0]  peak_offset;
  logic [11:0]  peak_bin;

  int errors = 0;
  int checks = 0;
  int conflicts = 0;
  int expect_file;
  int cycle = 0;
  int last_partial_cycle = 0;
  int acquisitions = 0;
  bit done = 1'b0;

  always #1 clk = !clk;

  combiner #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .part_valid  (part_valid),
    .part_i      (part_i),
    .part_q      (part_q),
    .part_lane   (part_lane),
    .part_seg    (part_seg),
    .part_group  (part_group),
    .part_burst  (part_burst),
    .part_last   (part_last),
    .acq_start   (acq_start),
    .acq_window  (acq_window),
    .acq_bursts  (acq_bursts),
    .track_mode  (track_mode),
    .peaks_valid (peaks_valid),
    .peak_score  (peak_score),
    .peak_offset (peak_offset),
    .peak_bin    (peak_bin)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("combiner_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  // stimulus
  initial begin
    string stim_name;
    string expect_name;
    string command;
    int stim_file;
    int status;
    int a, b, c, d, e, f, g, h;

    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("expect=%s", expect_name)) begin
      $fatal(1, "combiner_tb: +stim= and +expect= are required");
    end
    stim_file   = $fopen(stim_name, "r");
    expect_file = $fopen(expect_name, "r");
    if (stim_file == 0 || expect_file == 0) begin
      $fatal(1, "combiner_tb: cannot open the vector files");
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
      acq_start  = 1'b0;
      track_mode = 1'b0;
      case (command)
        "S": begin
          status = $fscanf(stim_file, "%h %h", a, b);
          acq_window = 12'(a);
          acq_bursts = 3'(b);
          acq_start  = 1'b1;
          @(negedge clk);
        end
        "P": begin
          status = $fscanf(stim_file, "%h %h %h %h %h %h %h %h", a, b, c, d, e, f, g, h);
          part_valid = 1'b1;
          part_i     = 18'(a);
          part_q     = 18'(b);
          part_lane  = 6'(c);
          part_seg   = 3'(d);
          part_group = 8'(e);
          part_burst = 2'(f);
          part_last  = g[0];
          track_mode = h[0];
          if (g[0]) begin
            last_partial_cycle = cycle;
          end
          @(negedge clk);
        end
        "I": begin
          status = $fscanf(stim_file, "%h", a);
          repeat (a) @(negedge clk);
        end
        "W": begin
          status = $fscanf(stim_file, "%h", a);
          part_valid = 1'b0;
          while (!peaks_valid) begin
            @(negedge clk);
          end
          @(negedge clk);
        end
        default: begin
          $fatal(1, "combiner_tb: unknown command %s", command);
        end
      endcase
    end
    part_valid = 1'b0;
    repeat (50) @(negedge clk);
    done = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // every searched score, in stream order
  always @(negedge clk) begin
    string kind;
    int status;
    int offset, bin;
    int unsigned score;

    if (!rst && dut.search_valid) begin
      status = $fscanf(expect_file, "%s %h %h %h", kind, offset, bin, score);
      checks++;
      if (status != 4 || kind != "C") begin
        fail($sformatf("unexpected score for offset %0d bin %0d", dut.search_offset, dut.search_bin));
      end else if (dut.search_offset != 11'(offset) || dut.search_bin != 3'(bin) || dut.search_score != score) begin
        fail($sformatf("score offset %0d bin %0d = %h, expected offset %0d bin %0d = %h",
                       dut.search_offset, dut.search_bin, dut.search_score, offset, bin, score));
      end
    end
  end

  // the four peaks
  always @(negedge clk) begin
    string kind;
    int status;
    int unsigned score [4];
    int offset [4];
    int bin [4];

    if (!rst && peaks_valid) begin
      status = $fscanf(expect_file, "%s %h %h %h %h %h %h %h %h %h %h %h %h", kind,
                       score[0], offset[0], bin[0], score[1], offset[1], bin[1],
                       score[2], offset[2], bin[2], score[3], offset[3], bin[3]);
      checks++;
      acquisitions++;
      $display("combiner_tb: acquisition %0d, peaks %0d cycles after the last partial", acquisitions,
               cycle - last_partial_cycle);
      if (status != 13 || kind != "K") begin
        fail("peaks_valid without expected peaks");
      end else begin
        for (int j = 0; j < 4; j++) begin
          if (peak_score[32*j +: 32] != score[j] || peak_offset[11*j +: 11] != 11'(offset[j]) ||
              peak_bin[3*j +: 3] != 3'(bin[j])) begin
            fail($sformatf("rank %0d: score %h offset %0d bin %0d, expected %h %0d %0d", j,
                           peak_score[32*j +: 32], peak_offset[11*j +: 11], peak_bin[3*j +: 3],
                           score[j], offset[j], bin[j]));
          end
        end
      end
    end
  end

  // a single-port bank must never be asked for a read and a write in one cycle
  always @(negedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (dut.u_store.bank_we[bank] && dut.u_store.reader_active && dut.u_store.reader_bank == 1'(bank)) begin
          conflicts++;
        end
        if (dut.u_score.bank_we[bank] && dut.u_score.read_request[bank]) begin
          conflicts++;
        end
      end
    end
  end

  initial begin
    string kind;
    wait (done);
    if ($fscanf(expect_file, "%s", kind) == 1) begin
      fail("expected results left over");
    end
    checks++;
    if (conflicts != 0) begin
      fail($sformatf("%0d bank accesses with a read and a write in one cycle", conflicts));
    end
    if (acquisitions == 0) begin
      fail("no acquisition completed");
    end
    $display("combiner_tb: LANES %0d, %0d acquisitions, %0d checks, %0d bank conflicts", LANES, acquisitions, checks, conflicts);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "combiner_tb: FAIL");
    end
    $finish;
  end

endmodule
