module capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,
  input  logic        cap_tvalid,
  input  logic [31:0] cap_tdata,
  input  logic        cap_tlast,
  input  logic        cap_arm,
  input  logic [11:0] cap_base,
  input  logic [11:0] cap_words,
  output logic        cap_armed,
  output logic [11:0] cap_written,
  output logic [31:0] cap_dropped,
  output logic        write_valid,
  output logic [3:0]  write_bank,
  output logic [7:0]  write_row,
  output logic [63:0] write_data
);

  function automatic logic [7:0] round_sample(input logic [11:0] sample);
    logic [12:0] biased;
    logic [8:0]  shifted;
    biased = {sample[11], sample} + (sample[11] ? 13'd7 : 13'd8);
    shifted = biased[12:4];
    // only +128 can leave the 8-bit range
    return (shifted == 9'd128) ? 8'd127 : shifted[7:0];
  endfunction

  // port stage
  logic        beat_valid;
  logic [11:0] beat_i;
  logic [11:0] beat_q;
  logic        beat_last;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cap_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_i <= cap_tdata[11:0];
    beat_q <= cap_tdata[27:16];
    beat_last <= cap_tlast;
  end

  // slot fill
  logic        armed;
  logic [1:0]  position;
  logic [11:0] words_left;
  logic        accept;
  logic        close;
  logic        finish;

  assign accept = beat_valid && armed;
  assign close = accept && (beat_last || position == 2'd3);
  assign finish = accept && (beat_last || (position == 2'd3 && words_left == 12'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      position <= 2'd0;
      words_left <= 12'd0;
    end else if (cap_arm) begin
      armed <= 1'b1;
      position <= 2'd0;
      words_left <= cap_words;
    end else if (accept) begin
      armed <= !finish;
      position <= close ? 2'd0 : position + 2'd1;
      if (close) begin
        words_left <= words_left - 12'd1;
      end
    end
  end

  assign cap_armed = armed;

  // drop counter
  logic drop_clk;

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (rst || (beat_valid && !armed)),
    .test_enable (scan_en),
    .gclk        (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (rst) begin
      cap_dropped <= '0;
    end else begin
      cap_dropped <= cap_dropped + 32'd1;
    end
  end

  // rounding stage
  logic        round_valid;
  logic        round_close;
  logic [1:0]  round_position;
  logic [15:0] round_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    round_close <= close;
    round_position <= position;
    round_data <= {round_sample(beat_q), round_sample(beat_i)};
  end

  // packing
  logic        pack_clk;
  logic [15:0] pack [3];

  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (round_valid),
    .test_enable (scan_en),
    .gclk        (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (round_position == 2'(k)) begin
        pack[k] <= round_data;
      end
    end
  end

  logic [63:0] word_data;

  // samples after the newest one stay zero, for a word closed by tlast
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (2'(k) == round_position) begin
        word_data[16*k +: 16] = round_data;
      end else if (k < 3 && 2'(k) < round_position) begin
        word_data[16*k +: 16] = pack[k < 3 ? k : 0];
      end else begin
        word_data[16*k +: 16] = '0;
      end
    end
  end

  // write request
  logic       write_clk;
  logic       word_done;
  logic [3:0] base_bank;
  logic [8:0] base_row;
  logic [3:0] next_bank;
  logic [7:0] next_row;

  assign word_done = round_valid && round_close;

  word_split u_base_split (
    .clk  (clk),
    .word (cap_base),
    .bank (base_bank),
    .row  (base_row)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= word_data;
    write_bank <= next_bank;
    write_row <= next_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_done;
    end
  end

  // the base split lags cap_base by three cycles, far less than one register request
  always_ff @(posedge clk) begin
    if (rst) begin
      next_bank <= 4'd0;
      next_row <= 8'd0;
      cap_written <= 12'd0;
    end else if (cap_arm) begin
      next_bank <= base_bank;
      next_row <= base_row[7:0];
      cap_written <= 12'd0;
    end else if (word_done) begin
      next_bank <= (next_bank == 4'd9) ? 4'd0 : next_bank + 4'd1;
      next_row <= (next_bank == 4'd9) ? next_row + 8'd1 : next_row;
      cap_written <= cap_written + 12'd1;
    end
  end

endmodule
