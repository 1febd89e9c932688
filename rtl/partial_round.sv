module partial_round (
  input  logic [17:0] sum,
  output logic [15:0] rounded
);

  logic [15:0] quotient;
  logic        round_up;

  // half to even on the two dropped bits
  assign quotient = sum[17:2];
  assign round_up = sum[1] && (sum[0] || quotient[0]);
  assign rounded  = quotient + {15'd0, round_up};

endmodule
