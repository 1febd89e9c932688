module sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  output logic         busy,
  output logic         locked,
  output logic [7:0]   seq_next,
  output logic [31:0]  backpressure,

  input  logic [11:0]  window,
  input  logic [2:0]   bursts,
  input  logic [1:0]   replica,
  input  logic [7:0]   track_iters,
  input  logic [23:0]  nco_freq,
  input  logic [7:0]   groups,

  output logic         run_start,
  output logic [7:0]   run_groups,
  output logic [2:0]   run_bursts,
  output logic [1:0]   run_burst_first,
  output logic [10:0]  run_base,
  output logic [23:0]  run_freq,
  input  logic         run_busy,
  output logic         stall_clear,
  input  logic [31:0]  stall_count,

  output logic         acq_start,
  output logic         track_mode,
  input  logic         peaks_valid,
  input  logic [127:0] peak_score,
  input  logic [43:0]  peak_offset,
  input  logic [11:0]  peak_bin,

  output logic         track_init,
  input  logic         next_valid,
  input  logic [10:0]  next_base,
  input  logic [1:0]   next_burst,
  input  logic [23:0]  next_freq,
  input  logic         track_done,
  input  logic [23:0]  final_freq,
  input  logic [19:0]  final_tau,
  input  logic [23:0]  final_rate,
  input  logic [23:0]  final_drift,
  input  logic         final_locked,

  output logic         push,
  output logic [63:0]  push_data,
  output logic         push_last,
  input  logic         full
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_START_RECORD,
    SEQ_ACQUIRE,
    SEQ_TRACK_INIT,
    SEQ_TRACK,
    SEQ_RESULT
  } seq_state_t;

  seq_state_t state;

  logic [7:0]  acq_seq;
  logic [2:0]  beat;
  logic        recording;
  logic        last_beat;
  logic        tracking;
  logic        pass_pending;
  logic        next_clk;
  logic [10:0] pass_base;
  logic [1:0]  pass_burst;
  logic [23:0] pass_freq;
  logic        held;
  logic        backpressure_clk;
  logic [1:0]  rank;
  logic [31:0] rank_score;
  logic [10:0] rank_offset;
  logic [2:0]  rank_bin;

  // schedule
  assign recording = state == SEQ_START_RECORD || state == SEQ_RESULT;
  assign push      = recording && !full;
  assign held      = recording && full;
  assign last_beat = state == SEQ_START_RECORD || beat == 3'd6;
  assign tracking  = state == SEQ_TRACK;

  assign track_mode = state == SEQ_TRACK_INIT || state == SEQ_TRACK;
  assign track_init = state == SEQ_TRACK_INIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= SEQ_IDLE;
      busy         <= 1'b0;
      locked       <= 1'b0;
      seq_next     <= '0;
      acq_seq      <= '0;
      beat         <= '0;
      pass_pending <= 1'b0;
      stall_clear  <= 1'b0;
    end else begin
      stall_clear <= 1'b0;
      if (next_valid) begin
        pass_pending <= 1'b1;
      end else if (run_start) begin
        pass_pending <= 1'b0;
      end
      case (state)
        SEQ_IDLE: begin
          if (start) begin
            busy        <= 1'b1;
            acq_seq     <= seq_next;
            seq_next    <= seq_next + 8'd1;
            stall_clear <= 1'b1;
            state       <= SEQ_START_RECORD;
          end
        end
        SEQ_START_RECORD: begin
          if (!full) begin
            state <= SEQ_ACQUIRE;
          end
        end
        SEQ_ACQUIRE: begin
          if (peaks_valid) begin
            state <= SEQ_TRACK_INIT;
          end
        end
        SEQ_TRACK_INIT: begin
          if (track_done) begin
            beat  <= '0;
            state <= SEQ_RESULT;
          end else begin
            state <= SEQ_TRACK;
          end
        end
        SEQ_TRACK: begin
          if (track_done) begin
            beat  <= '0;
            state <= SEQ_RESULT;
          end
        end
        default: begin
          if (!full) begin
            beat <= beat + 3'd1;
            if (last_beat) begin
              busy   <= 1'b0;
              locked <= final_locked;
              state  <= SEQ_IDLE;
            end
          end
        end
      endcase
    end
  end

  // pass requests
  // a tracking pass waits for the previous run to drain, because the front takes no run while busy
  assign run_start = (state == SEQ_START_RECORD && !full) || (tracking && pass_pending && !run_busy);
  assign acq_start = state == SEQ_START_RECORD && !full;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    pass_base  <= next_base;
    pass_burst <= next_burst;
    pass_freq  <= next_freq;
  end

  assign run_groups      = tracking ? 8'd1 : groups;
  assign run_bursts      = tracking ? 3'd1 : bursts;
  assign run_burst_first = tracking ? pass_burst : 2'd0;
  assign run_base        = tracking ? pass_base : 11'd0;
  assign run_freq        = tracking ? pass_freq : nco_freq;

  // back-pressure count
  clock_gate u_backpressure_gate (
    .clk         (clk),
    .enable      (rst || (state == SEQ_IDLE && start) || held),
    .test_enable (scan_en),
    .gclk        (backpressure_clk)
  );

  always_ff @(posedge backpressure_clk) begin
    if (rst || state == SEQ_IDLE) begin
      backpressure <= '0;
    end else begin
      backpressure <= backpressure + 32'd1;
    end
  end

  // record beats
  assign rank        = 2'(beat - 3'd1);
  assign rank_score  = peak_score[32*rank +: 32];
  assign rank_offset = peak_offset[11*rank +: 11];
  assign rank_bin    = peak_bin[3*rank +: 3];

  always_comb begin
    if (state == SEQ_START_RECORD) begin
      push_data = {4'h1, acq_seq, 2'(bursts - 3'd1), replica, track_iters, window, 4'd0, nco_freq};
    end else begin
      case (beat)
        3'd0:    push_data = {4'h2, acq_seq, 20'd0, stall_count};
        3'd5:    push_data = {4'h4, final_locked, 15'd0, final_tau, final_freq};
        3'd6:    push_data = {4'h5, 12'd0, final_rate, final_drift};
        default: push_data = {4'h3, rank, 12'd0, rank_bin, rank_offset, rank_score};
      endcase
    end
  end

  assign push_last = last_beat;

endmodule
