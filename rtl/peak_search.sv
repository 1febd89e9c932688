module peak_search (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         search_valid,
  input  logic [31:0]  search_score,
  input  logic [10:0]  search_offset,
  input  logic [2:0]   search_bin,
  input  logic         search_done,
  output logic         peaks_valid,
  output logic [127:0] peak_score,
  output logic [43:0]  peak_offset,
  output logic [11:0]  peak_bin
);

  logic [3:0]  rank_valid;
  logic [31:0] rank_score [4];
  logic [10:0] rank_offset [4];
  logic [2:0]  rank_bin [4];
  logic [3:0]  rank_load;
  logic [3:0]  rank_gclk;

  logic        item_valid;
  logic [31:0] item_score;
  logic [10:0] item_offset;
  logic [2:0]  item_bin;
  logic        item_done;

  logic        pending_valid;
  logic [31:0] pending_score;
  logic [10:0] pending_offset;
  logic [2:0]  pending_bin;
  logic [3:0]  pending_beats;
  logic        pending_done;

  logic [3:0]  raw_beats;
  logic        beats_pending;
  logic [3:0]  next_beats;

  // input register, so the score adder does not also drive the comparators
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      item_valid <= 1'b0;
      item_done  <= 1'b0;
    end else begin
      item_valid <= search_valid;
      item_done  <= search_done;
    end
  end

  always_ff @(posedge clk) begin
    item_score  <= search_score;
    item_offset <= search_offset;
    item_bin    <= search_bin;
  end

  // compare one cycle ahead, against the list and the item inserted meanwhile, so that
  // insertion is only a mux; items come in rising (offset, bin) order and a tie stays behind
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      raw_beats[j] = !rank_valid[j] || (item_score > rank_score[j]);
    end
    beats_pending = item_score > pending_score;
    next_beats    = raw_beats;
    if (pending_valid) begin
      for (int j = 0; j < 4; j++) begin
        if (pending_beats[j]) begin
          if (j == 0 || !pending_beats[j-1]) begin
            next_beats[j] = beats_pending;
          end else begin
            next_beats[j] = raw_beats[j-1];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending_valid <= 1'b0;
      pending_done  <= 1'b0;
    end else begin
      pending_valid <= item_valid;
      pending_done  <= item_done;
    end
  end

  always_ff @(posedge clk) begin
    pending_score  <= item_score;
    pending_offset <= item_offset;
    pending_bin    <= item_bin;
    pending_beats  <= next_beats;
  end

  // insertion
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      rank_valid <= '0;
    end else if (pending_valid) begin
      rank_valid[0] <= 1'b1;
      for (int j = 1; j < 4; j++) begin
        rank_valid[j] <= pending_beats[j-1] ? rank_valid[j-1] : rank_valid[j] || pending_beats[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rank_load[j] = pending_valid && pending_beats[j];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_rank
    logic [31:0] score;
    logic [10:0] offset;
    logic [2:0]  bin;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rank_load[j]),
      .test_enable (scan_en),
      .gclk        (rank_gclk[j])
    );

    if (j == 0) begin : g_top
      always_ff @(posedge rank_gclk[j]) begin
        score  <= pending_score;
        offset <= pending_offset;
        bin    <= pending_bin;
      end
    end else begin : g_lower
      always_ff @(posedge rank_gclk[j]) begin
        if (pending_beats[j-1]) begin
          score  <= rank_score[j-1];
          offset <= rank_offset[j-1];
          bin    <= rank_bin[j-1];
        end else begin
          score  <= pending_score;
          offset <= pending_offset;
          bin    <= pending_bin;
        end
      end
    end

    assign rank_score[j]  = score;
    assign rank_offset[j] = offset;
    assign rank_bin[j]    = bin;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peaks_valid <= 1'b0;
    end else begin
      peaks_valid <= pending_done;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      peak_score[32*j +: 32]  = rank_score[j];
      peak_offset[11*j +: 11] = rank_offset[j];
      peak_bin[3*j +: 3]      = rank_bin[j];
    end
  end

endmodule
