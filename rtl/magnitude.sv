module magnitude (
  input  logic        clk,
  input  logic        rst,
  input  logic        y_valid,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  input  logic [23:0] y_tag,
  output logic        ahead_valid,
  output logic [23:0] ahead_tag,
  output logic        m_valid,
  output logic [31:0] m_value,
  output logic [23:0] m_tag
);

  logic [15:0]        y [2];
  logic signed [11:0] high_high [2];
  logic signed [11:0] high_mid [2];
  logic signed [11:0] high_low [2];
  logic        [9:0]  mid_mid [2];
  logic        [9:0]  mid_low [2];
  logic        [9:0]  low_low [2];
  logic        [32:0] upper [2];
  logic        [32:0] lower [2];
  logic        [31:0] square [2];
  logic [2:0]         stage_valid;
  logic [23:0]        stage_tag [3];

  assign y[0] = y_i;
  assign y[1] = y_q;

  // y = h 2^10 + m 2^5 + l, with h signed and m, l unsigned, so no product is wider than 6x6
  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      high_high[n] <= signed'(y[n][15:10]) * signed'(y[n][15:10]);
      high_mid[n]  <= signed'(y[n][15:10]) * signed'({1'b0, y[n][9:5]});
      high_low[n]  <= signed'(y[n][15:10]) * signed'({1'b0, y[n][4:0]});
      mid_mid[n]   <= y[n][9:5] * y[n][9:5];
      mid_low[n]   <= y[n][9:5] * y[n][4:0];
      low_low[n]   <= y[n][4:0] * y[n][4:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      upper[n] <= (33'(high_high[n]) <<< 20) + (33'(high_mid[n]) <<< 16) + (33'(mid_mid[n]) << 10);
      lower[n] <= (33'(high_low[n]) <<< 11) + (33'(mid_low[n]) << 6) + 33'(low_low[n]);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      square[n] <= 32'(upper[n] + lower[n]);
    end
  end

  always_ff @(posedge clk) begin
    m_value <= 32'((33'(square[0]) + 33'(square[1])) >> 2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      m_valid     <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], y_valid};
      m_valid     <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= y_tag;
    stage_tag[1] <= stage_tag[0];
    stage_tag[2] <= stage_tag[1];
    m_tag        <= stage_tag[2];
  end

  // the score read is issued three cycles before m_value is registered
  assign ahead_valid = stage_valid[0];
  assign ahead_tag   = stage_tag[0];

endmodule
