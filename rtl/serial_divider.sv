module serial_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [47:0] dividend,
  input  logic [36:0] divisor,
  output logic        done,
  output logic [47:0] quotient
);

  logic        busy;
  logic [5:0]  step;
  logic        work_gclk;
  logic [36:0] remainder;
  logic [36:0] held_divisor;
  logic [37:0] shifted;
  logic [38:0] trial;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && (step == 6'd47);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 6'd47;
        step <= step + 6'd1;
      end
    end
  end

  // restoring division, one quotient bit per cycle, most significant first
  assign shifted = {remainder, quotient[47]};
  assign trial   = {1'b0, shifted} - {2'b00, held_divisor};

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gclk        (work_gclk)
  );

  always_ff @(posedge work_gclk) begin
    if (start) begin
      remainder    <= '0;
      held_divisor <= divisor;
      quotient     <= dividend;
    end else begin
      remainder <= trial[38] ? shifted[36:0] : trial[36:0];
      quotient  <= {quotient[46:0], !trial[38]};
    end
  end

endmodule
