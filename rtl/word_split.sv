module word_split (
  input  logic        clk,
  input  logic [11:0] word,
  output logic [3:0]  bank,
  output logic [8:0]  row
);

  logic [1:0]  high;
  logic [9:0]  low;
  logic [13:0] low_by_13;
  logic [11:0] low_by_3;
  logic [1:0]  quotient_high;
  logic [3:0]  quotient_low;
  logic [6:0]  low_quotient;

  // floor(x / 10) as (x * 205) >> 11 is exact for x below 1029, with 205 = 13 + 3 * 64
  always_ff @(posedge clk) begin
    high <= word[11:10];
    low <= word[9:0];
    low_by_13 <= 14'(word[9:0]) + (14'(word[9:0]) << 2) + (14'(word[9:0]) << 3);
    low_by_3 <= 12'(word[9:0]) + (12'(word[9:0]) << 1);
  end

  always_ff @(posedge clk) begin
    quotient_high <= high;
    quotient_low <= low[3:0];
    low_quotient <= 7'((20'(low_by_13) + (20'(low_by_3) << 6)) >> 11);
  end

  logic [3:0] low_remainder;
  logic [3:0] high_remainder;
  logic [8:0] high_quotient;
  logic [4:0] remainder_sum;
  logic       carry;

  always_comb begin
    low_remainder = quotient_low - {low_quotient[2:0], 1'b0} - {low_quotient[0], 3'b000};

    case (quotient_high)
      2'd0: begin
        high_remainder = 4'd0;
        high_quotient = 9'd0;
      end
      2'd1: begin
        high_remainder = 4'd4;
        high_quotient = 9'd102;
      end
      2'd2: begin
        high_remainder = 4'd8;
        high_quotient = 9'd204;
      end
      default: begin
        high_remainder = 4'd2;
        high_quotient = 9'd307;
      end
    endcase

    remainder_sum = 5'(high_remainder) + 5'(low_remainder);
    carry = remainder_sum >= 5'd10;
  end

  always_ff @(posedge clk) begin
    bank <= carry ? 4'(remainder_sum - 5'd10) : remainder_sum[3:0];
    row <= high_quotient + 9'(low_quotient) + 9'(carry);
  end

endmodule
