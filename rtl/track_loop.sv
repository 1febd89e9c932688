module track_loop (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               init,
  input  logic [10:0]        init_offset,
  input  logic [2:0]         init_bin,
  input  logic [23:0]        nco_freq,
  input  logic [11:0]        window,
  input  logic [31:0]        track_gain,
  input  logic [31:0]        lock_thr,
  input  logic               plan,
  output logic               plan_done,
  output logic [10:0]        base,
  output logic [1:0]         early,
  input  logic               update,
  input  logic signed [9:0]  timing_error,
  input  logic signed [21:0] freq_error,
  input  logic               prompt_peak,
  output logic               update_done,
  output logic [23:0]        freq,
  output logic signed [23:0] rate,
  output logic [19:0]        tau,
  output logic [2:0]         lock_count
);

  logic [3:0]         gain_f1;
  logic [3:0]         gain_f2;
  logic [3:0]         gain_t;
  logic [4:0]         gain_a;
  logic [7:0]         lock_t;
  logic [23:0]        lock_f;

  logic [2:0]         plan_step;
  logic [4:0]         update_step;

  logic               plan_gclk;
  logic [11:0]        rounded_tau;
  logic [11:0]        upper;
  logic [11:0]        target;
  logic [11:0]        target_less;

  logic               shift_gclk;
  logic signed [21:0] freq_step;
  logic signed [21:0] rate_step;
  logic signed [21:0] timing_offset;
  logic               peak_held;
  logic               offset_gclk;
  logic signed [21:0] tau_step;
  logic               lock_hit;
  logic [20:0]        timing_magnitude;
  logic [21:0]        freq_magnitude;

  logic               rate_gclk;
  logic signed [24:0] rate_sum;
  logic               freq_gclk;
  logic               aid_gclk;
  logic signed [23:0] aid;
  logic signed [25:0] tau_sum;
  logic               tau_gclk;
  logic [19:0]        tau_limit;

  assign gain_f1 = track_gain[3:0];
  assign gain_f2 = track_gain[7:4];
  assign gain_t  = track_gain[11:8];
  assign gain_a  = track_gain[20:16];
  assign lock_t  = lock_thr[7:0];
  assign lock_f  = lock_thr[31:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_step   <= '0;
      update_step <= '0;
      plan_done   <= 1'b0;
      update_done <= 1'b0;
    end else begin
      plan_step   <= {plan_step[1:0], plan};
      update_step <= {update_step[3:0], update};
      plan_done   <= plan_step[2];
      update_done <= update_step[4];
    end
  end

  // next base: T = clamp(round(tau / 256), 1, window - 2)
  clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan || (|plan_step)),
    .test_enable (scan_en),
    .gclk        (plan_gclk)
  );

  always_ff @(posedge plan_gclk) begin
    if (plan) begin
      rounded_tau <= 12'((21'(tau) + 21'd128) >> 8);
      upper       <= window - 12'd2;
      tau_limit   <= {window - 12'd1, 8'd0};
    end
    if (plan_step[0]) begin
      if (rounded_tau == '0) begin
        target <= 12'd1;
      end else if (rounded_tau > upper) begin
        target <= upper;
      end else begin
        target <= rounded_tau;
      end
    end
    if (plan_step[1]) begin
      target_less <= target - 12'd1;
    end
  end

  assign base  = {target_less[10:2], 2'b00};
  assign early = target_less[1:0];

  // loop update, one step per cycle
  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gclk        (shift_gclk)
  );

  // the timing error counts from the current estimate: d = 256 T + e - tau
  always_ff @(posedge shift_gclk) begin
    freq_step      <= freq_error >>> gain_f1;
    rate_step      <= freq_error >>> gain_f2;
    freq_magnitude <= freq_error[21] ? 22'(-freq_error) : 22'(freq_error);
    timing_offset  <= signed'({2'b00, target, 8'd0}) + 22'(timing_error) - signed'({2'b00, tau});
    peak_held      <= prompt_peak;
  end

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (update_step[0]),
    .test_enable (scan_en),
    .gclk        (offset_gclk)
  );

  always_ff @(posedge offset_gclk) begin
    tau_step         <= timing_offset >>> gain_t;
    timing_magnitude <= timing_offset[21] ? 21'(-timing_offset) : 21'(timing_offset);
  end

  always_ff @(posedge clk) begin
    if (update_step[1]) begin
      lock_hit <= (timing_magnitude <= {13'd0, lock_t}) && ({2'd0, freq_magnitude} <= lock_f) && peak_held;
    end
  end

  assign rate_sum = 25'(rate) + 25'(rate_step);

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (init || update_step[0]),
    .test_enable (scan_en),
    .gclk        (rate_gclk)
  );

  always_ff @(posedge rate_gclk) begin
    if (init) begin
      rate <= '0;
    end else if (rate_sum > 25'sd8388607) begin
      rate <= 24'sd8388607;
    end else if (rate_sum < -25'sd8388608) begin
      rate <= -24'sd8388608;
    end else begin
      rate <= 24'(rate_sum);
    end
  end

  clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (init || update_step[1]),
    .test_enable (scan_en),
    .gclk        (freq_gclk)
  );

  always_ff @(posedge freq_gclk) begin
    if (init) begin
      freq <= nco_freq + {{5{init_bin[2]}}, init_bin, 16'd0};
    end else begin
      freq <= freq + 24'(freq_step) + rate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init) begin
      lock_count <= '0;
    end else if (update_step[2]) begin
      if (!lock_hit) begin
        lock_count <= '0;
      end else if (lock_count != 3'd4) begin
        lock_count <= lock_count + 3'd1;
      end
    end
  end

  clock_gate u_aid_gate (
    .clk         (clk),
    .enable      (update_step[1] || update_step[2]),
    .test_enable (scan_en),
    .gclk        (aid_gclk)
  );

  always_ff @(posedge aid_gclk) begin
    if (update_step[1]) begin
      aid <= gain_a >= 5'd24 ? 24'sd0 : rate >>> gain_a;
    end else begin
      tau_sum <= 26'(tau) + 26'(tau_step) + 26'(aid);
    end
  end

  clock_gate u_tau_gate (
    .clk         (clk),
    .enable      (init || update_step[3]),
    .test_enable (scan_en),
    .gclk        (tau_gclk)
  );

  always_ff @(posedge tau_gclk) begin
    if (init) begin
      tau <= {1'b0, init_offset, 8'd0};
    end else if (tau_sum < 0) begin
      tau <= '0;
    end else if (tau_sum > 26'(tau_limit)) begin
      tau <= tau_limit;
    end else begin
      tau <= tau_sum[19:0];
    end
  end

endmodule
