module track_discriminator (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [18:0] early_i,
  input  logic signed [18:0] early_q,
  input  logic signed [18:0] late_i,
  input  logic signed [18:0] late_q,
  input  logic signed [18:0] prompt_i,
  input  logic signed [18:0] prompt_q,
  input  logic [255:0]       prompt,
  output logic               done,
  output logic signed [9:0]  timing_error,
  output logic signed [21:0] freq_error,
  output logic               prompt_peak
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] PRODUCTS = 3'd1;
  localparam logic [2:0] COMBINE  = 3'd2;
  localparam logic [2:0] MAGNIFY  = 3'd3;
  localparam logic [2:0] TIMING   = 3'd4;
  localparam logic [2:0] FREQ     = 3'd5;
  localparam logic [2:0] SIGN     = 3'd6;

  localparam int LAST_STEP = 14;

  logic [2:0]         phase;
  logic [5:0]         op;
  logic [3:0]         step;
  logic               op_end;
  logic               target_first;
  logic               target_last;

  logic signed [15:0] seg_i [8];
  logic signed [15:0] seg_q [8];
  logic [2:0]         pair;
  logic signed [18:0] pick_x;
  logic signed [18:0] pick_y;
  logic               pick_subtract;

  logic               mac_gclk;
  logic signed [15:0] near_i;
  logic signed [15:0] near_q;
  logic signed [15:0] far_i;
  logic signed [15:0] far_q;
  logic signed [18:0] op_x;
  logic signed [18:0] op_y;
  logic               op_subtract;
  logic signed [19:0] signed_x;
  logic        [18:0] magnitude_y;
  logic signed [21:0] multiplicand;
  logic signed [21:0] multiplicand3;
  logic        [19:0] multiplier;
  logic signed [23:0] product_high;
  logic        [19:0] product_low;
  logic signed [23:0] partial;
  logic signed [23:0] step_sum;
  logic signed [43:0] product;
  logic signed [41:0] accumulator;
  logic [2:0]         first_copy;
  logic signed [41:0] kept;
  logic signed [41:0] accumulated;

  logic               push;
  logic               result_gclk;
  logic signed [41:0] result [5];

  logic               combine_gclk;
  logic        [41:0] diff_magnitude;
  logic        [41:0] zq_magnitude;
  logic signed [41:0] power_diff;
  logic signed [41:0] power_sum;
  logic [47:0]        timing_dividend;
  logic [36:0]        timing_divisor;
  logic               timing_negative;
  logic               timing_zero;
  logic               prompt_above;
  logic [47:0]        freq_dividend;
  logic [36:0]        freq_divisor;
  logic               freq_negative;
  logic               freq_zero;
  logic               freq_usable;

  logic               divide_start;
  logic               divide_done;
  logic [47:0]        divide_quotient;
  logic               error_gclk;
  logic [20:0]        freq_magnitude;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      seg_i[s] = prompt[32*s +: 16];
      seg_q[s] = prompt[32*s + 16 +: 16];
    end
  end

  // 34 products into five sums: early, prompt and late power, Z.i, Z.q
  assign pair = op < 6'd20 ? 3'((op - 6'd6) >> 1) : 3'((op - 6'd20) >> 1);

  always_comb begin
    pick_subtract = 1'b0;
    if (op < 6'd6) begin
      case (op[2:0])
        3'd0:    pick_x = early_i;
        3'd1:    pick_x = early_q;
        3'd2:    pick_x = prompt_i;
        3'd3:    pick_x = prompt_q;
        3'd4:    pick_x = late_i;
        default: pick_x = late_q;
      endcase
      pick_y = pick_x;
    end else if (op < 6'd20) begin
      pick_x = op[0] ? 19'(far_q) : 19'(far_i);
      pick_y = op[0] ? 19'(near_q) : 19'(near_i);
    end else begin
      pick_x = op[0] ? 19'(far_i) : 19'(far_q);
      pick_y = op[0] ? 19'(near_q) : 19'(near_i);
      pick_subtract = op[0];
    end
  end

  assign target_first = (op == 6'd0) || (op == 6'd2) || (op == 6'd4) || (op == 6'd6) || (op == 6'd20);
  assign target_last  = (op == 6'd1) || (op == 6'd3) || (op == 6'd5) || (op == 6'd19) || (op == 6'd33);
  assign op_end       = step == 4'(LAST_STEP);

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= IDLE;
      op           <= '0;
      step         <= '0;
      divide_start <= 1'b0;
      done         <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      done         <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= PRODUCTS;
            op    <= '0;
            step  <= '0;
          end
        end
        PRODUCTS: begin
          step <= op_end ? 4'd0 : step + 4'd1;
          if (op_end) begin
            op <= op + 6'd1;
            if (op == 6'd33) begin
              phase <= COMBINE;
            end
          end
        end
        COMBINE: begin
          phase <= MAGNIFY;
        end
        MAGNIFY: begin
          phase        <= TIMING;
          divide_start <= 1'b1;
        end
        TIMING: begin
          if (divide_done) begin
            phase        <= FREQ;
            divide_start <= 1'b1;
          end
        end
        FREQ: begin
          if (divide_done) begin
            phase <= SIGN;
          end
        end
        SIGN: begin
          phase <= IDLE;
          done  <= 1'b1;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // radix-4 multiply: operand fetch, sign fold, then ten two-bit steps
  clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (phase == PRODUCTS),
    .test_enable (scan_en),
    .gclk        (mac_gclk)
  );

  always_comb begin
    case (multiplier[1:0])
      2'd0:    partial = '0;
      2'd1:    partial = 24'(multiplicand);
      2'd2:    partial = 24'(multiplicand) <<< 1;
      default: partial = 24'(multiplicand3);
    endcase
  end

  assign step_sum    = product_high + partial;
  assign product     = {product_high, product_low};
  assign accumulated = kept + 42'(product);

  // The accumulator clears through registered copies of target_first, one per 14 bits, so that the op decode
  // stays out of the add. op holds for the whole product, so the copy taken a step early is current.
  always_ff @(posedge mac_gclk) begin
    first_copy <= {3{target_first}};
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 42; bit_index++) begin
      kept[bit_index] = accumulator[bit_index] && !first_copy[bit_index / 14];
    end
  end

  always_ff @(posedge mac_gclk) begin
    case (step)
      4'd0: begin
        near_i <= seg_i[pair];
        near_q <= seg_q[pair];
        far_i  <= seg_i[pair + 3'd1];
        far_q  <= seg_q[pair + 3'd1];
      end
      4'd1: begin
        op_x        <= pick_x;
        op_y        <= pick_y;
        op_subtract <= pick_subtract;
      end
      4'd2: begin
        signed_x    <= (op_subtract ^ op_y[18]) ? -20'(op_x) : 20'(op_x);
        magnitude_y <= op_y[18] ? 19'(-op_y) : 19'(op_y);
      end
      4'd3: begin
        multiplicand  <= 22'(signed_x);
        multiplicand3 <= 22'(signed_x) + (22'(signed_x) <<< 1);
        multiplier    <= 20'(magnitude_y);
        product_high  <= '0;
        product_low   <= '0;
      end
      4'(LAST_STEP): begin
        accumulator <= accumulated;
      end
      default: begin
        product_high <= step_sum >>> 2;
        product_low  <= {step_sum[1:0], product_low[19:2]};
        multiplier   <= multiplier >> 2;
      end
    endcase
  end

  // results shift in, so the order is Z.q, Z.i, late, prompt and early power
  assign push = (phase == PRODUCTS) && op_end && target_last;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result[0] <= accumulated;
    result[1] <= result[0];
    result[2] <= result[1];
    result[3] <= result[2];
    result[4] <= result[3];
  end

  // dividends and divisors, signs kept aside
  clock_gate u_combine_gate (
    .clk         (clk),
    .enable      ((phase == COMBINE) || (phase == MAGNIFY)),
    .test_enable (scan_en),
    .gclk        (combine_gclk)
  );

  assign diff_magnitude = power_diff[41] ? 42'(-power_diff) : 42'(power_diff);
  assign zq_magnitude   = result[0][41] ? 42'(-result[0]) : 42'(result[0]);

  always_ff @(posedge combine_gclk) begin
    if (phase == COMBINE) begin
      power_diff   <= result[2] - result[4];
      power_sum    <= result[2] + result[4];
      timing_zero  <= (result[2] == 0) && (result[3] == 0) && (result[4] == 0);
      prompt_above <= (result[3] > result[2]) && (result[3] > result[4]);
    end else begin
      timing_negative <= power_diff < 0;
      timing_dividend <= 48'(diff_magnitude) << 8;
      timing_divisor  <= 37'(power_sum + result[3]);
      freq_negative   <= result[0] < 0;
      freq_dividend   <= 48'(zq_magnitude) << 16;
      freq_divisor    <= result[1][36:0];
      freq_zero       <= result[0] == 0;
      freq_usable     <= result[1] > 0;
    end
  end

  serial_divider u_divider (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (divide_start),
    .dividend (phase == TIMING ? timing_dividend : freq_dividend),
    .divisor  (phase == TIMING ? timing_divisor : freq_divisor),
    .done     (divide_done),
    .quotient (divide_quotient)
  );

  // errors from the quotients
  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (divide_done || (phase == SIGN)),
    .test_enable (scan_en),
    .gclk        (error_gclk)
  );

  always_ff @(posedge error_gclk) begin
    if (phase == TIMING) begin
      if (timing_zero) begin
        timing_error <= '0;
      end else begin
        timing_error <= timing_negative ? -10'(divide_quotient[8:0]) : 10'(divide_quotient[8:0]);
      end
    end else if (phase == FREQ) begin
      freq_magnitude <= divide_quotient > 48'd1048576 ? 21'd1048576 : divide_quotient[20:0];
    end else begin
      prompt_peak <= prompt_above;
      if (!freq_usable && freq_zero) begin
        freq_error <= '0;
      end else if (!freq_usable) begin
        freq_error <= freq_negative ? -22'sd1048576 : 22'sd1048576;
      end else begin
        freq_error <= freq_negative ? -22'(freq_magnitude) : 22'(freq_magnitude);
      end
    end
  end

endmodule
