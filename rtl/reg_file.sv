module reg_file #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  input  logic        busy,
  input  logic        locked,
  input  logic [7:0]  seq_next,
  input  logic [31:0] backpressure,
  output logic        start,
  output logic [11:0] window,
  output logic [2:0]  bursts,
  output logic [1:0]  replica,
  output logic [7:0]  track_iters,
  output logic [23:0] nco_freq,
  output logic [47:0] burst_base,
  output logic [31:0] track_gain,
  output logic [31:0] lock_thr,
  output logic [10:0] expected,
  output logic [7:0]  groups,

  output logic        cap_arm,
  output logic [11:0] cap_base,
  output logic [11:0] cap_words,
  input  logic        cap_armed,
  input  logic [11:0] cap_written,
  input  logic [31:0] cap_dropped,
  input  logic [31:0] stall_count,

  output logic        rep_req,
  output logic        rep_we,
  output logic [7:0]  rep_addr,
  output logic [31:0] rep_wdata,
  input  logic        rep_ack,
  input  logic [31:0] rep_rdata
);

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0001;
  localparam logic [15:0] ADDR_STATUS       = 16'h0002;
  localparam logic [15:0] ADDR_ACQ_CFG      = 16'h0003;
  localparam logic [15:0] ADDR_NCO_FREQ     = 16'h0004;
  localparam logic [15:0] ADDR_BURST_BASE0  = 16'h0005;
  localparam logic [15:0] ADDR_BURST_BASE1  = 16'h0006;
  localparam logic [15:0] ADDR_BURST_BASE2  = 16'h0007;
  localparam logic [15:0] ADDR_BURST_BASE3  = 16'h0008;
  localparam logic [15:0] ADDR_TRACK_GAIN   = 16'h0009;
  localparam logic [15:0] ADDR_LOCK_THR     = 16'h000A;
  localparam logic [15:0] ADDR_EXPECTED     = 16'h000B;
  localparam logic [15:0] ADDR_CAP_BASE     = 16'h0010;
  localparam logic [15:0] ADDR_CAP_WORDS    = 16'h0011;
  localparam logic [15:0] ADDR_CAP_CTRL     = 16'h0012;
  localparam logic [15:0] ADDR_CAP_STATUS   = 16'h0013;
  localparam logic [15:0] ADDR_CAP_DROPPED  = 16'h0014;
  localparam logic [15:0] ADDR_STALLS       = 16'h0018;
  localparam logic [15:0] ADDR_BACKPRESSURE = 16'h0019;

  localparam logic [31:0] ID_VALUE = {16'h1A7E, 8'h01, 8'(LANES)};
  localparam int          BUFFER_WORDS = 2560;

  // groups = floor(y / d) with y = (window + LANES - 1) / 4 and d = LANES / 4, by a reciprocal
  // that is exact for every y below 1024
  localparam int GROUP_SHIFT = 13;
  localparam int GROUP_RECIP = ((1 << GROUP_SHIFT) + LANES / 4 - 1) / (LANES / 4);

  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_acq_cfg;
  logic        hit_nco_freq;
  logic [3:0]  hit_burst_base;
  logic        hit_track_gain;
  logic        hit_lock_thr;
  logic        hit_expected;
  logic        hit_cap_base;
  logic        hit_cap_words;
  logic        hit_cap_ctrl;
  logic        hit_cap_status;
  logic        hit_cap_dropped;
  logic        hit_stalls;
  logic        hit_backpressure;
  logic        hit_replica;
  logic        known;
  logic        read_only;
  logic        acquisition_setting;

  logic [1:0]  bursts_m1;
  logic [4:0]  gain_ka;
  logic [3:0]  gain_kt;
  logic [3:0]  gain_kf2;
  logic [3:0]  gain_kf1;
  logic [11:0] burst_slot [4];

  logic [10:0] slot_words;
  logic [12:0] cap_end;
  logic [9:0]  group_index;
  logic        window_bad;
  logic [12:0] slot_end [4];
  logic [21:0] group_product;
  logic        cap_range_bad;
  logic [3:0]  slot_range_bad;
  logic [3:0]  slot_overlap;
  logic [3:0]  selected;
  logic        overlap_any;
  logic        range_any;

  logic        start_ok;
  logic        arm_ok;
  logic        write_start;
  logic        write_arm;
  logic        refuse;
  logic        replica_issue;
  logic        replica_pending;
  logic [31:0] read_value;

  logic        write_acq_cfg;
  logic        write_nco_freq;
  logic        write_track_gain;
  logic        write_lock_thr;
  logic        acq_cfg_clk;
  logic        nco_freq_clk;
  logic        track_gain_clk;
  logic        lock_thr_clk;

  // address decode
  assign hit_id            = reg_addr == ADDR_ID;
  assign hit_ctrl          = reg_addr == ADDR_CTRL;
  assign hit_status        = reg_addr == ADDR_STATUS;
  assign hit_acq_cfg       = reg_addr == ADDR_ACQ_CFG;
  assign hit_nco_freq      = reg_addr == ADDR_NCO_FREQ;
  assign hit_burst_base[0] = reg_addr == ADDR_BURST_BASE0;
  assign hit_burst_base[1] = reg_addr == ADDR_BURST_BASE1;
  assign hit_burst_base[2] = reg_addr == ADDR_BURST_BASE2;
  assign hit_burst_base[3] = reg_addr == ADDR_BURST_BASE3;
  assign hit_track_gain    = reg_addr == ADDR_TRACK_GAIN;
  assign hit_lock_thr      = reg_addr == ADDR_LOCK_THR;
  assign hit_expected      = reg_addr == ADDR_EXPECTED;
  assign hit_cap_base      = reg_addr == ADDR_CAP_BASE;
  assign hit_cap_words     = reg_addr == ADDR_CAP_WORDS;
  assign hit_cap_ctrl      = reg_addr == ADDR_CAP_CTRL;
  assign hit_cap_status    = reg_addr == ADDR_CAP_STATUS;
  assign hit_cap_dropped   = reg_addr == ADDR_CAP_DROPPED;
  assign hit_stalls        = reg_addr == ADDR_STALLS;
  assign hit_backpressure  = reg_addr == ADDR_BACKPRESSURE;
  assign hit_replica       = reg_addr[15:8] == 8'h01;

  assign acquisition_setting = hit_acq_cfg || hit_nco_freq || (|hit_burst_base) || hit_track_gain || hit_lock_thr
                               || hit_expected;
  assign read_only = hit_id || hit_status || hit_cap_status || hit_cap_dropped || hit_stalls || hit_backpressure;
  assign known     = read_only || acquisition_setting || hit_ctrl || hit_cap_base || hit_cap_words || hit_cap_ctrl
                     || hit_replica;

  // slot checks
  // these lag the registers by three cycles, which is safe because two requests are always a whole
  // handshake apart, and busy and cap_armed are read undelayed
  always_ff @(posedge clk) begin
    slot_words  <= 11'((13'(window) + 13'd258) >> 2);
    cap_end     <= 13'(cap_base) + 13'(cap_words);
    group_index <= 10'((13'(window) + 13'(LANES - 1)) >> 2);
    window_bad  <= window == 12'd0 || window > 12'd2048 || (track_iters != 8'd0 && window < 12'd3);
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_end[slot] <= 13'(burst_slot[slot]) + 13'(slot_words);
    end
    group_product <= 22'(group_index) * 22'(GROUP_RECIP);
    cap_range_bad <= cap_words == 12'd0 || cap_end > 13'(BUFFER_WORDS);
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_range_bad[slot] <= slot_end[slot] > 13'(BUFFER_WORDS);
      slot_overlap[slot]   <= 13'(cap_base) < slot_end[slot] && 13'(burst_slot[slot]) < cap_end;
    end
  end

  assign groups = group_product[GROUP_SHIFT+7:GROUP_SHIFT];

  assign selected[0] = 1'b1;
  assign selected[1] = bursts_m1 >= 2'd1;
  assign selected[2] = bursts_m1 >= 2'd2;
  assign selected[3] = bursts_m1 == 2'd3;
  assign overlap_any = |(slot_overlap & selected);
  assign range_any   = |(slot_range_bad & selected);

  // start and arm rules
  assign start_ok = !busy && !window_bad && !range_any && !(cap_armed && overlap_any);
  assign arm_ok   = !cap_armed && !cap_range_bad && !(busy && overlap_any);

  assign write_start = reg_we && hit_ctrl && reg_wdata[0];
  assign write_arm   = reg_we && hit_cap_ctrl && reg_wdata[0];

  always_comb begin
    refuse = !known;
    if (reg_we && read_only) begin
      refuse = 1'b1;
    end
    if (reg_we && acquisition_setting && busy) begin
      refuse = 1'b1;
    end
    if (hit_replica && busy) begin
      refuse = 1'b1;
    end
    if (write_start && !start_ok) begin
      refuse = 1'b1;
    end
    if (reg_we && (hit_cap_base || hit_cap_words) && cap_armed) begin
      refuse = 1'b1;
    end
    if (write_arm && !arm_ok) begin
      refuse = 1'b1;
    end
  end

  assign start = reg_req && write_start && !refuse;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_arm <= 1'b0;
    end else begin
      cap_arm <= reg_req && write_arm && !refuse;
    end
  end

  // acquisition settings
  assign write_acq_cfg    = reg_req && reg_we && hit_acq_cfg && !refuse;
  assign write_nco_freq   = reg_req && reg_we && hit_nco_freq && !refuse;
  assign write_track_gain = reg_req && reg_we && hit_track_gain && !refuse;
  assign write_lock_thr   = reg_req && reg_we && hit_lock_thr && !refuse;

  clock_gate u_acq_cfg_gate (
    .clk         (clk),
    .enable      (rst || write_acq_cfg),
    .test_enable (scan_en),
    .gclk        (acq_cfg_clk)
  );

  always_ff @(posedge acq_cfg_clk) begin
    if (rst) begin
      window      <= 12'd2048;
      track_iters <= '0;
      replica     <= '0;
      bursts_m1   <= '0;
    end else begin
      window      <= reg_wdata[27:16];
      track_iters <= reg_wdata[15:8];
      replica     <= reg_wdata[3:2];
      bursts_m1   <= reg_wdata[1:0];
    end
  end

  assign bursts = 3'(bursts_m1) + 3'd1;

  clock_gate u_nco_freq_gate (
    .clk         (clk),
    .enable      (rst || write_nco_freq),
    .test_enable (scan_en),
    .gclk        (nco_freq_clk)
  );

  always_ff @(posedge nco_freq_clk) begin
    if (rst) begin
      nco_freq <= '0;
    end else begin
      nco_freq <= reg_wdata[23:0];
    end
  end

  clock_gate u_track_gain_gate (
    .clk         (clk),
    .enable      (rst || write_track_gain),
    .test_enable (scan_en),
    .gclk        (track_gain_clk)
  );

  always_ff @(posedge track_gain_clk) begin
    if (rst) begin
      gain_ka  <= 5'h1F;
      gain_kt  <= 4'h1;
      gain_kf2 <= 4'h3;
      gain_kf1 <= 4'h0;
    end else begin
      gain_ka  <= reg_wdata[20:16];
      gain_kt  <= reg_wdata[11:8];
      gain_kf2 <= reg_wdata[7:4];
      gain_kf1 <= reg_wdata[3:0];
    end
  end

  assign track_gain = {11'd0, gain_ka, 4'd0, gain_kt, gain_kf2, gain_kf1};

  clock_gate u_lock_thr_gate (
    .clk         (clk),
    .enable      (rst || write_lock_thr),
    .test_enable (scan_en),
    .gclk        (lock_thr_clk)
  );

  always_ff @(posedge lock_thr_clk) begin
    if (rst) begin
      lock_thr <= 32'h0008_0010;
    end else begin
      lock_thr <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_slot[0] <= 12'd0;
      burst_slot[1] <= 12'd576;
      burst_slot[2] <= 12'd1152;
      burst_slot[3] <= 12'd1728;
      expected      <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (reg_req && reg_we && hit_burst_base[slot] && !refuse) begin
          burst_slot[slot] <= reg_wdata[11:0];
        end
      end
      if (reg_req && reg_we && hit_expected && !refuse) begin
        expected <= reg_wdata[10:0];
      end
    end
  end

  assign burst_base = {burst_slot[3], burst_slot[2], burst_slot[1], burst_slot[0]};

  // capture slot
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_base  <= '0;
      cap_words <= 12'd576;
    end else begin
      if (reg_req && reg_we && hit_cap_base && !refuse) begin
        cap_base <= reg_wdata[11:0];
      end
      if (reg_req && reg_we && hit_cap_words && !refuse) begin
        cap_words <= reg_wdata[11:0];
      end
    end
  end

  // replica window
  // the request payload holds until the next request, so it drives the port directly
  assign replica_issue = reg_req && hit_replica && !refuse;
  assign rep_we        = reg_we;
  assign rep_addr      = reg_addr[7:0];
  assign rep_wdata     = reg_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_req         <= 1'b0;
      replica_pending <= 1'b0;
    end else begin
      rep_req <= replica_issue;
      if (replica_issue) begin
        replica_pending <= 1'b1;
      end else if (rep_ack) begin
        replica_pending <= 1'b0;
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (1'b1)
      hit_id:           read_value = ID_VALUE;
      hit_status:       read_value = {16'd0, seq_next, 5'd0, locked, cap_armed, busy};
      hit_acq_cfg:      read_value = {4'd0, window, track_iters, 4'd0, replica, bursts_m1};
      hit_nco_freq:     read_value = {8'd0, nco_freq};
      hit_burst_base[0]: read_value = {20'd0, burst_slot[0]};
      hit_burst_base[1]: read_value = {20'd0, burst_slot[1]};
      hit_burst_base[2]: read_value = {20'd0, burst_slot[2]};
      hit_burst_base[3]: read_value = {20'd0, burst_slot[3]};
      hit_track_gain:   read_value = track_gain;
      hit_lock_thr:     read_value = lock_thr;
      hit_expected:     read_value = {21'd0, expected};
      hit_cap_base:     read_value = {20'd0, cap_base};
      hit_cap_words:    read_value = {20'd0, cap_words};
      hit_cap_status:   read_value = {4'd0, cap_written, 15'd0, cap_armed};
      hit_cap_dropped:  read_value = cap_dropped;
      hit_stalls:       read_value = stall_count;
      hit_backpressure: read_value = backpressure;
      default:          read_value = '0;
    endcase
  end

  // answer
  assign reg_done = (reg_req && !replica_issue) || (replica_pending && rep_ack);
  assign reg_err  = reg_req && refuse;

  always_comb begin
    if (replica_pending) begin
      reg_rdata = reg_we ? 32'd0 : rep_rdata;
    end else if (reg_we || refuse) begin
      reg_rdata = '0;
    end else begin
      reg_rdata = read_value;
    end
  end

endmodule
