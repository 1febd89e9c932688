module dft8 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [11:0] window,
  input  logic        read_valid,
  input  logic [15:0] read_i,
  input  logic [15:0] read_q,
  input  logic [4:0]  read_lane,
  input  logic [2:0]  read_seg,
  input  logic [12:0] read_base,
  input  logic        read_first,
  input  logic        read_final,
  input  logic        read_parity,
  input  logic        read_run_last,
  output logic        y_valid,
  output logic [15:0] y_i,
  output logic [15:0] y_q,
  output logic [23:0] y_tag
);

  localparam int DEPTH = 8;

  logic signed [16:0] sum_iq;
  logic signed [16:0] diff_qi;

  logic               collect_gclk;
  logic signed [15:0] collect_a [7];
  logic signed [15:0] collect_b [7];
  logic signed [16:0] collect_c [7];
  logic signed [16:0] collect_d [7];

  logic               hold_load;
  logic               hold_gclk;
  logic signed [15:0] hold_a [8];
  logic signed [15:0] hold_b [8];
  logic signed [16:0] hold_c [8];
  logic signed [16:0] hold_d [8];
  logic [4:0]         hold_lane;
  logic [12:0]        hold_offset;
  logic [3:0]         hold_flags;

  logic               bin_active;
  logic [2:0]         bin;
  logic [2:0]         index_i [8];
  logic [2:0]         index_q [8];

  logic signed [17:0] term_i [8];
  logic signed [17:0] term_q [8];
  logic signed [17:0] next_term_i [8];
  logic signed [17:0] next_term_q [8];

  logic signed [18:0] pair_i [4];
  logic signed [18:0] pair_q [4];
  logic signed [19:0] even_i;
  logic signed [19:0] odd_i;
  logic signed [19:0] even_q;
  logic signed [19:0] odd_q;
  logic [3:0]         sum_odd;
  logic signed [20:0] unit_i;
  logic signed [20:0] unit_q;
  logic signed [19:0] root_i;
  logic signed [19:0] root_q;

  logic signed [37:0] shift_i [4];
  logic signed [37:0] shift_q [4];
  logic signed [37:0] half_i [2];
  logic signed [37:0] half_q [2];
  logic signed [37:0] x_i;
  logic signed [37:0] x_q;

  logic [DEPTH-1:0]   stage_valid;
  logic [23:0]        stage_tag [DEPTH];
  logic               stage_odd [DEPTH];

  // collect the eight segments of a lane
  assign sum_iq  = 17'(signed'(read_i)) + 17'(signed'(read_q));
  assign diff_qi = 17'(signed'(read_q)) - 17'(signed'(read_i));

  clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gclk        (collect_gclk)
  );

  always_ff @(posedge collect_gclk) begin
    for (int s = 0; s < 6; s++) begin
      collect_a[s] <= collect_a[s+1];
      collect_b[s] <= collect_b[s+1];
      collect_c[s] <= collect_c[s+1];
      collect_d[s] <= collect_d[s+1];
    end
    collect_a[6] <= read_i;
    collect_b[6] <= read_q;
    collect_c[6] <= sum_iq;
    collect_d[6] <= diff_qi;
  end

  // hold a whole lane for its eight bins
  assign hold_load = read_valid && (read_seg == 3'd7);

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gclk        (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    for (int s = 0; s < 7; s++) begin
      hold_a[s] <= collect_a[s];
      hold_b[s] <= collect_b[s];
      hold_c[s] <= collect_c[s];
      hold_d[s] <= collect_d[s];
    end
    hold_a[7]   <= read_i;
    hold_b[7]   <= read_q;
    hold_c[7]   <= sum_iq;
    hold_d[7]   <= diff_qi;
    hold_lane   <= read_lane;
    hold_offset <= read_base + 13'(read_lane);
    hold_flags  <= {read_run_last, read_final, read_first, read_parity};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_active <= 1'b0;
      bin        <= '0;
    end else if (hold_load) begin
      bin_active <= 1'b1;
      bin        <= '0;
    end else if (bin_active) begin
      bin_active <= bin != 3'd7;
      bin        <= bin + 3'd1;
    end
  end

  // Each term keeps its own twiddle index m = s k mod 8, and m + 2 for the q part, stepped by s with the bin, so
  // that the bin counter does not drive the select of every term. The index of an even segment is even, which is
  // stated in the pick below, so that those terms keep only their P.i and P.q inputs.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rst || hold_load) begin
        index_i[s] <= 3'd0;
        index_q[s] <= 3'd2;
      end else if (bin_active) begin
        index_i[s] <= index_i[s] + 3'(s);
        index_q[s] <= index_q[s] + 3'(s);
      end
    end
  end

  // twiddle selection: index m = s k mod 8 picks one of P.i, P.i+P.q, P.q, P.q-P.i,
  // negated for m >= 4; the q part uses m + 2
  function automatic logic signed [17:0] pick(
    input logic        [2:0]  m,
    input logic signed [15:0] a,
    input logic signed [15:0] b,
    input logic signed [16:0] c,
    input logic signed [16:0] d
  );
    logic signed [17:0] value;
    case (m[1:0])
      2'd0:    value = 18'(a);
      2'd1:    value = 18'(c);
      2'd2:    value = 18'(b);
      default: value = 18'(d);
    endcase
    return m[2] ? -value : value;
  endfunction

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic odd;
      odd = s % 2 == 1;
      next_term_i[s] = pick({index_i[s][2:1], odd && index_i[s][0]}, hold_a[s], hold_b[s], hold_c[s], hold_d[s]);
      next_term_q[s] = pick({index_q[s][2:1], odd && index_q[s][0]}, hold_a[s], hold_b[s], hold_c[s], hold_d[s]);
    end
  end

  always_ff @(posedge clk) begin
    term_i <= next_term_i;
    term_q <= next_term_q;
  end

  // even segments weigh 32767 for every bin, odd segments 23170 for odd bins
  always_ff @(posedge clk) begin
    pair_i[0] <= 19'(term_i[0]) + 19'(term_i[2]);
    pair_i[1] <= 19'(term_i[4]) + 19'(term_i[6]);
    pair_i[2] <= 19'(term_i[1]) + 19'(term_i[3]);
    pair_i[3] <= 19'(term_i[5]) + 19'(term_i[7]);
    pair_q[0] <= 19'(term_q[0]) + 19'(term_q[2]);
    pair_q[1] <= 19'(term_q[4]) + 19'(term_q[6]);
    pair_q[2] <= 19'(term_q[1]) + 19'(term_q[3]);
    pair_q[3] <= 19'(term_q[5]) + 19'(term_q[7]);
  end

  always_ff @(posedge clk) begin
    even_i <= 20'(pair_i[0]) + 20'(pair_i[1]);
    odd_i  <= 20'(pair_i[2]) + 20'(pair_i[3]);
    even_q <= 20'(pair_q[0]) + 20'(pair_q[1]);
    odd_q  <= 20'(pair_q[2]) + 20'(pair_q[3]);
  end

  // copies of stage_odd[2], one per sum, keep the odd-bin select off the adds
  always_ff @(posedge clk) begin
    sum_odd <= {4{stage_odd[1]}};
  end

  always_ff @(posedge clk) begin
    unit_i <= sum_odd[0] ? 21'(even_i) : 21'(even_i) + 21'(odd_i);
    unit_q <= sum_odd[1] ? 21'(even_q) : 21'(even_q) + 21'(odd_q);
    root_i <= sum_odd[2] ? odd_i : '0;
    root_q <= sum_odd[3] ? odd_q : '0;
  end

  // 32767 u + 23170 r, with 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1
  always_ff @(posedge clk) begin
    shift_i[0] <= (38'(unit_i) <<< 15) - 38'(unit_i);
    shift_i[1] <= (38'(root_i) <<< 14) + (38'(root_i) <<< 12);
    shift_i[2] <= (38'(root_i) <<< 11) + (38'(root_i) <<< 9);
    shift_i[3] <= (38'(root_i) <<< 7) + (38'(root_i) <<< 1);
    shift_q[0] <= (38'(unit_q) <<< 15) - 38'(unit_q);
    shift_q[1] <= (38'(root_q) <<< 14) + (38'(root_q) <<< 12);
    shift_q[2] <= (38'(root_q) <<< 11) + (38'(root_q) <<< 9);
    shift_q[3] <= (38'(root_q) <<< 7) + (38'(root_q) <<< 1);
  end

  always_ff @(posedge clk) begin
    half_i[0] <= shift_i[0] + shift_i[1];
    half_i[1] <= shift_i[2] + shift_i[3];
    half_q[0] <= shift_q[0] + shift_q[1];
    half_q[1] <= shift_q[2] + shift_q[3];
  end

  always_ff @(posedge clk) begin
    x_i <= half_i[0] + half_i[1];
    x_q <= half_q[0] + half_q[1];
  end

  // scale by 2^-18, half to even; the result fits 16 bits for partials in range
  function automatic logic [15:0] round18(input logic signed [37:0] x);
    logic up;
    up = x[17] && ((|x[16:0]) || x[18]);
    return x[33:18] + {15'd0, up};
  endfunction

  always_ff @(posedge clk) begin
    y_i <= round18(x_i);
    y_q <= round18(x_q);
  end

  // item tag: run last, final, first, parity, in window, offset, lane, bin
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], bin_active};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= {hold_flags, hold_offset < {1'b0, window}, hold_offset[10:0], hold_lane, bin};
    stage_odd[0] <= bin[0];
    for (int n = 1; n < DEPTH; n++) begin
      stage_tag[n] <= stage_tag[n-1];
      stage_odd[n] <= stage_odd[n-1];
    end
  end

  assign y_valid = stage_valid[DEPTH-1];
  assign y_tag   = stage_tag[DEPTH-1];

endmodule
