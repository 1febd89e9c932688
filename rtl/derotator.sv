module derotator (
  input  logic        clk,
  input  logic [63:0] word,
  input  logic [1:0]  select,
  input  logic        first,
  input  logic [23:0] start_phase,
  input  logic [11:0] start_index,
  input  logic [23:0] freq,
  input  logic [11:0] limit,
  output logic [15:0] sample
);

  // alignment and nco
  logic signed [7:0] align_i;
  logic signed [7:0] align_q;
  logic [23:0]       phase;
  logic [23:0]       phase_next;
  logic [7:0]        rising_index;
  logic [7:0]        falling_index;
  logic [11:0]       index;

  assign phase_next = first ? start_phase : phase + freq;

  // each half of the table reads its own copy of the index, so that no phase bit drives both decoders
  always_ff @(posedge clk) begin
    align_i <= word[16*select +: 8];
    align_q <= word[16*select + 8 +: 8];
    phase <= phase_next;
    rising_index <= phase_next[21:14];
    falling_index <= phase_next[21:14];
    index <= first ? start_index : index + 12'd1;
  end

  // table lookup
  logic [1:0] quadrant;
  logic [8:0] rising;
  logic [8:0] falling;
  logic       sine_negative;
  logic       cosine_negative;

  assign quadrant = phase[23:22];
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  sine_table u_rising_table (
    .index   (rising_index),
    .rising  (rising),
    .falling ()
  );

  sine_table u_falling_table (
    .index   (falling_index),
    .rising  (),
    .falling (falling)
  );

  logic              lookup_zero;
  logic              lookup_sine_negative;
  logic              lookup_cosine_negative;
  logic [8:0]        cosine_magnitude;
  logic [8:0]        sine_magnitude;
  logic signed [7:0] lookup_i;
  logic signed [7:0] lookup_q;

  always_ff @(posedge clk) begin
    lookup_zero <= index >= limit;
    lookup_sine_negative <= sine_negative;
    lookup_cosine_negative <= cosine_negative;
    sine_magnitude <= quadrant[0] ? falling : rising;
    cosine_magnitude <= quadrant[0] ? rising : falling;
    lookup_i <= align_i;
    lookup_q <= align_q;
  end

  // products with the table magnitudes in two steps, over the magnitude's bits 8:5 and 4:0, signs applied in the
  // sums
  logic               partial_zero;
  logic               partial_sine_negative;
  logic               partial_cosine_negative;
  logic signed [11:0] high_ic;
  logic signed [11:0] high_qs;
  logic signed [11:0] high_qc;
  logic signed [11:0] high_is;
  logic signed [12:0] low_ic;
  logic signed [12:0] low_qs;
  logic signed [12:0] low_qc;
  logic signed [12:0] low_is;

  always_ff @(posedge clk) begin
    partial_zero <= lookup_zero;
    partial_sine_negative <= lookup_sine_negative;
    partial_cosine_negative <= lookup_cosine_negative;
    high_ic <= 12'(lookup_i * $signed({1'b0, cosine_magnitude[8:5]}));
    high_qs <= 12'(lookup_q * $signed({1'b0, sine_magnitude[8:5]}));
    high_qc <= 12'(lookup_q * $signed({1'b0, cosine_magnitude[8:5]}));
    high_is <= 12'(lookup_i * $signed({1'b0, sine_magnitude[8:5]}));
    low_ic <= 13'(lookup_i * $signed({1'b0, cosine_magnitude[4:0]}));
    low_qs <= 13'(lookup_q * $signed({1'b0, sine_magnitude[4:0]}));
    low_qc <= 13'(lookup_q * $signed({1'b0, cosine_magnitude[4:0]}));
    low_is <= 13'(lookup_i * $signed({1'b0, sine_magnitude[4:0]}));
  end

  logic               product_zero;
  logic               product_sine_negative;
  logic               product_cosine_negative;
  logic signed [17:0] product_ic;
  logic signed [17:0] product_qs;
  logic signed [17:0] product_qc;
  logic signed [17:0] product_is;

  always_ff @(posedge clk) begin
    product_zero <= partial_zero;
    product_sine_negative <= partial_sine_negative;
    product_cosine_negative <= partial_cosine_negative;
    product_ic <= (18'(high_ic) <<< 5) + 18'(low_ic);
    product_qs <= (18'(high_qs) <<< 5) + 18'(low_qs);
    product_qc <= (18'(high_qc) <<< 5) + 18'(low_qc);
    product_is <= (18'(high_is) <<< 5) + 18'(low_is);
  end

  // y.i = x.i C + x.q S and y.q = x.q C - x.i S, with each negation as an inversion and a carry in
  logic               sum_zero;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic               negate_ic;
  logic               negate_qs;
  logic               negate_qc;
  logic               negate_is;

  assign negate_ic = product_cosine_negative;
  assign negate_qs = product_sine_negative;
  assign negate_qc = product_cosine_negative;
  assign negate_is = !product_sine_negative;

  always_ff @(posedge clk) begin
    sum_zero <= product_zero;
    sum_i <= (negate_ic ? ~19'(product_ic) : 19'(product_ic)) + (negate_qs ? ~19'(product_qs) : 19'(product_qs))
           + 19'(negate_ic) + 19'(negate_qs);
    sum_q <= (negate_qc ? ~19'(product_qc) : 19'(product_qc)) + (negate_is ? ~19'(product_is) : 19'(product_is))
           + 19'(negate_qc) + 19'(negate_is);
  end

  // round half even by 2^9, then saturate
  function automatic logic [7:0] round_saturate(input logic signed [18:0] value);
    logic signed [9:0] quotient;
    logic              round_up;
    logic signed [9:0] rounded;
    quotient = value[18:9];
    round_up = value[8] && (value[7:0] != 8'd0 || quotient[0]);
    rounded = quotient + 10'(round_up);
    if (rounded > 10'sd127) begin
      return 8'd127;
    end else if (rounded < -10'sd128) begin
      return 8'h80;
    end else begin
      return rounded[7:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (sum_zero) begin
      sample <= 16'd0;
    end else begin
      sample <= {round_saturate(sum_q), round_saturate(sum_i)};
    end
  end

endmodule
