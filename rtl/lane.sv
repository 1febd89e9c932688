module lane (
  input  logic        clk,
  input  logic        shadow_clk,
  input  logic        rst,
  input  logic        chain_load,
  input  logic [4:0]  segment_start,
  input  logic        dump_valid,
  input  logic [15:0] chain_in,
  input  logic [15:0] shadow_in,
  input  logic [23:0] tap,
  input  logic [35:0] drain_in,
  input  logic        drain_valid_in,
  output logic [15:0] chain,
  output logic [15:0] shadow,
  output logic [35:0] drain,
  output logic        drain_valid
);

  // sample and shadow stages
  always_ff @(posedge shadow_clk) begin
    shadow <= shadow_in;
  end

  always_ff @(posedge clk) begin
    chain <= chain_load ? shadow : chain_in;
  end

  // products of the sample and the conjugate tap
  // The tap comes recoded as two radix-4 digits, each as one, two and negate. A negated digit is inverted here
  // and its carry is added in the free low bits of the next row.
  function automatic logic signed [11:0] multiply(input logic signed [7:0] sample, input logic [5:0] digits);
    logic signed [11:0] row [2];
    for (int digit = 0; digit < 2; digit++) begin
      logic signed [11:0] magnitude;
      magnitude = digits[3*digit] ? 12'(sample) : (digits[3*digit+1] ? 12'(sample) <<< 1 : 12'd0);
      row[digit] = digits[3*digit+2] ? ~magnitude : magnitude;
    end
    return row[0] + {row[1][9:0], 1'b0, digits[2]} + {9'd0, digits[5], 2'd0};
  endfunction

  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [11:0] product_ii;
  logic signed [11:0] product_qq;
  logic signed [11:0] product_qi;
  logic signed [11:0] product_iq;

  assign sample_i = chain[7:0];
  assign sample_q = chain[15:8];
  always_ff @(posedge clk) begin
    product_ii <= multiply(sample_i, tap[5:0]);
    product_qi <= multiply(sample_q, tap[11:6]);
    product_qq <= multiply(sample_q, tap[17:12]);
    product_iq <= multiply(sample_i, tap[23:18]);
  end

  logic signed [12:0] term_i;
  logic signed [12:0] term_q;

  always_ff @(posedge clk) begin
    term_i <= 13'(product_ii) + 13'(product_qq);
    term_q <= 13'(product_qi) - 13'(product_iq);
  end

  // segment accumulators, each half cleared by its own copy of the start
  logic signed [17:0] acc_i;
  logic signed [17:0] acc_q;
  logic signed [17:0] base_i;
  logic signed [17:0] base_q;

  assign base_i = {segment_start[1] ? 9'd0 : acc_i[17:9], segment_start[0] ? 9'd0 : acc_i[8:0]};
  assign base_q = {segment_start[3] ? 9'd0 : acc_q[17:9], segment_start[2] ? 9'd0 : acc_q[8:0]};

  always_ff @(posedge clk) begin
    acc_i <= base_i + 18'(term_i);
    acc_q <= base_q + 18'(term_q);
  end

  // drain stage: parallel load at a segment start, shift otherwise
  always_ff @(posedge clk) begin
    drain <= segment_start[4] ? {acc_q, acc_i} : drain_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= segment_start[4] ? dump_valid : drain_valid_in;
    end
  end

endmodule
