module tracker #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        part_valid,
  input  logic [17:0] part_i,
  input  logic [17:0] part_q,
  input  logic [5:0]  part_lane,
  input  logic [2:0]  part_seg,
  input  logic        part_last,
  input  logic        track_mode,
  input  logic        track_init,
  input  logic [10:0] init_offset,
  input  logic [2:0]  init_bin,
  input  logic [23:0] nco_freq,
  input  logic [11:0] window,
  input  logic [2:0]  bursts,
  input  logic [7:0]  iters,
  input  logic [31:0] track_gain,
  input  logic [31:0] lock_thr,
  input  logic [10:0] expected,
  output logic        next_valid,
  output logic [10:0] next_base,
  output logic [1:0]  next_burst,
  output logic [23:0] next_freq,
  output logic        track_done,
  output logic [23:0] final_freq,
  output logic [19:0] final_tau,
  output logic [23:0] final_rate,
  output logic [23:0] final_drift,
  output logic        final_locked
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] PLAN    = 3'd1;
  localparam logic [2:0] COLLECT = 3'd2;
  localparam logic [2:0] MEASURE = 3'd3;
  localparam logic [2:0] UPDATE  = 3'd4;
  localparam logic [2:0] FINISH  = 3'd5;

  logic [2:0]         state;
  logic [7:0]         iteration;
  logic [1:0]         burst_index;
  logic               plan;
  logic               plan_done;
  logic               measure;
  logic               measure_done;
  logic               update;
  logic               update_done;
  logic               loop_init;
  logic               last_iteration;

  logic               in_valid;
  logic [17:0]        in_i;
  logic [17:0]        in_q;
  logic [5:0]         in_lane;
  logic [2:0]         in_seg;
  logic               in_last;
  logic [15:0]        rounded_i;
  logic [15:0]        rounded_q;
  logic [5:0]         relative_lane;

  logic               slot_valid;
  logic [15:0]        slot_i;
  logic [15:0]        slot_q;
  logic [1:0]         slot;
  logic [2:0]         slot_seg;
  logic               slot_last;
  logic               collecting;
  logic               clear;

  logic               early_gclk;
  logic               late_gclk;
  logic signed [18:0] early_i;
  logic signed [18:0] early_q;
  logic signed [18:0] late_i;
  logic signed [18:0] late_q;
  logic               prompt_gclk;
  logic signed [18:0] prompt_i;
  logic signed [18:0] prompt_q;
  logic [255:0]       prompt;

  logic [10:0]        base;
  logic [1:0]         early;
  logic signed [9:0]  timing_error;
  logic               prompt_peak;
  logic signed [21:0] freq_error;
  logic [23:0]        freq;
  logic signed [23:0] rate;
  logic [19:0]        tau;
  logic [2:0]         lock_count;
  logic               next_gclk;
  logic               final_gclk;

  // partials of a tracking pass
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= part_valid && track_mode;
    end
  end

  always_ff @(posedge clk) begin
    in_i    <= part_i;
    in_q    <= part_q;
    in_lane <= part_lane;
    in_seg  <= part_seg;
    in_last <= part_last;
  end

  partial_round u_round_i (
    .sum     (in_i),
    .rounded (rounded_i)
  );

  partial_round u_round_q (
    .sum     (in_q),
    .rounded (rounded_q)
  );

  assign relative_lane = in_lane - {4'd0, early};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= in_valid && (relative_lane < 6'd3);
    end
  end

  always_ff @(posedge clk) begin
    slot_i    <= rounded_i;
    slot_q    <= rounded_q;
    slot      <= relative_lane[1:0];
    slot_seg  <= in_seg;
    slot_last <= in_valid && in_last;
  end

  // coherent sums, prompt segments kept for Z
  assign collecting = state == COLLECT;
  assign clear      = state == PLAN && plan_done;

  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (clear || (collecting && slot_valid && slot == 2'd0)),
    .test_enable (scan_en),
    .gclk        (early_gclk)
  );

  always_ff @(posedge early_gclk) begin
    if (clear) begin
      early_i <= '0;
      early_q <= '0;
    end else begin
      early_i <= early_i + 19'(signed'(slot_i));
      early_q <= early_q + 19'(signed'(slot_q));
    end
  end

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (clear || (collecting && slot_valid && slot == 2'd2)),
    .test_enable (scan_en),
    .gclk        (late_gclk)
  );

  always_ff @(posedge late_gclk) begin
    if (clear) begin
      late_i <= '0;
      late_q <= '0;
    end else begin
      late_i <= late_i + 19'(signed'(slot_i));
      late_q <= late_q + 19'(signed'(slot_q));
    end
  end

  clock_gate u_prompt_gate (
    .clk         (clk),
    .enable      (clear || (collecting && slot_valid && slot == 2'd1)),
    .test_enable (scan_en),
    .gclk        (prompt_gclk)
  );

  always_ff @(posedge prompt_gclk) begin
    if (clear) begin
      prompt_i <= '0;
      prompt_q <= '0;
    end else begin
      prompt_i <= prompt_i + 19'(signed'(slot_i));
      prompt_q <= prompt_q + 19'(signed'(slot_q));
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_prompt
    logic segment_gclk;
    logic [31:0] segment;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (collecting && slot_valid && slot == 2'd1 && slot_seg == 3'(s)),
      .test_enable (scan_en),
      .gclk        (segment_gclk)
    );

    always_ff @(posedge segment_gclk) begin
      segment <= {slot_q, slot_i};
    end

    assign prompt[32*s +: 32] = segment;
  end

  // iteration control
  assign loop_init      = state == IDLE && track_init;
  assign last_iteration = iteration + 8'd1 == iters;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      iteration   <= '0;
      burst_index <= '0;
      plan        <= 1'b0;
      measure     <= 1'b0;
      update      <= 1'b0;
      next_valid  <= 1'b0;
      track_done  <= 1'b0;
    end else begin
      plan       <= 1'b0;
      measure    <= 1'b0;
      update     <= 1'b0;
      next_valid <= 1'b0;
      track_done <= 1'b0;
      case (state)
        IDLE: begin
          if (track_init) begin
            iteration   <= '0;
            burst_index <= '0;
            if (iters == 8'd0) begin
              state <= FINISH;
            end else begin
              state <= PLAN;
              plan  <= 1'b1;
            end
          end
        end
        PLAN: begin
          if (plan_done) begin
            state      <= COLLECT;
            next_valid <= 1'b1;
          end
        end
        COLLECT: begin
          if (slot_last) begin
            state   <= MEASURE;
            measure <= 1'b1;
          end
        end
        MEASURE: begin
          if (measure_done) begin
            state  <= UPDATE;
            update <= 1'b1;
          end
        end
        UPDATE: begin
          if (update_done) begin
            iteration   <= iteration + 8'd1;
            burst_index <= {1'b0, burst_index} + 3'd1 == bursts ? 2'd0 : burst_index + 2'd1;
            if (last_iteration) begin
              state <= FINISH;
            end else begin
              state <= PLAN;
              plan  <= 1'b1;
            end
          end
        end
        FINISH: begin
          state      <= IDLE;
          track_done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  track_loop u_loop (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .init         (loop_init),
    .init_offset  (init_offset),
    .init_bin     (init_bin),
    .nco_freq     (nco_freq),
    .window       (window),
    .track_gain   (track_gain),
    .lock_thr     (lock_thr),
    .plan         (plan),
    .plan_done    (plan_done),
    .base         (base),
    .early        (early),
    .update       (update),
    .timing_error (timing_error),
    .freq_error   (freq_error),
    .prompt_peak  (prompt_peak),
    .update_done  (update_done),
    .freq         (freq),
    .rate         (rate),
    .tau          (tau),
    .lock_count   (lock_count)
  );

  track_discriminator u_discriminator (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (measure),
    .early_i      (early_i),
    .early_q      (early_q),
    .late_i       (late_i),
    .late_q       (late_q),
    .prompt_i     (prompt_i),
    .prompt_q     (prompt_q),
    .prompt       (prompt),
    .done         (measure_done),
    .timing_error (timing_error),
    .freq_error   (freq_error),
    .prompt_peak  (prompt_peak)
  );

  // pass request and results
  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (clear),
    .test_enable (scan_en),
    .gclk        (next_gclk)
  );

  always_ff @(posedge next_gclk) begin
    next_base  <= base;
    next_burst <= burst_index;
    next_freq  <= freq;
  end

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (state == FINISH),
    .test_enable (scan_en),
    .gclk        (final_gclk)
  );

  always_ff @(posedge final_gclk) begin
    final_freq   <= freq;
    final_tau    <= tau;
    final_rate   <= rate;
    final_drift  <= 24'(tau) - {5'd0, expected, 8'd0};
    final_locked <= lock_count == 3'd4;
  end

endmodule
