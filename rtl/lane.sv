module lane (
  input  logic        clk,
  input  logic        shadow_clk,
  input  logic        rst,
  input  logic        chain_load,
  input  logic        segment_start,
  input  logic        dump_valid,
  input  logic [15:0] chain_in,
  input  logic [15:0] shadow_in,
  input  logic [7:0]  tap,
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
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [3:0]  tap_i;
  logic signed [3:0]  tap_q;
  logic signed [11:0] product_ii;
  logic signed [11:0] product_qq;
  logic signed [11:0] product_qi;
  logic signed [11:0] product_iq;

  assign sample_i = chain[7:0];
  assign sample_q = chain[15:8];
  assign tap_i = tap[3:0];
  assign tap_q = tap[7:4];

  always_ff @(posedge clk) begin
    product_ii <= 12'(sample_i * tap_i);
    product_qq <= 12'(sample_q * tap_q);
    product_qi <= 12'(sample_q * tap_i);
    product_iq <= 12'(sample_i * tap_q);
  end

  logic signed [12:0] term_i;
  logic signed [12:0] term_q;

  always_ff @(posedge clk) begin
    term_i <= 13'(product_ii) + 13'(product_qq);
    term_q <= 13'(product_qi) - 13'(product_iq);
  end

  // segment accumulators
  logic signed [17:0] acc_i;
  logic signed [17:0] acc_q;

  always_ff @(posedge clk) begin
    if (segment_start) begin
      acc_i <= 18'(term_i);
      acc_q <= 18'(term_q);
    end else begin
      acc_i <= acc_i + 18'(term_i);
      acc_q <= acc_q + 18'(term_q);
    end
  end

  // drain stage: parallel load at a segment start, shift otherwise
  always_ff @(posedge clk) begin
    drain <= segment_start ? {acc_q, acc_i} : drain_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= segment_start ? dump_valid : drain_valid_in;
    end
  end

endmodule
