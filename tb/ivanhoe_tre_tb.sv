`timescale 1ns/1ps
module ivanhoe_tre_tb;
  import ivanhoe_tb_pkg::*;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        cap_tvalid;
  logic [31:0] cap_tdata;
  logic        cap_tlast;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        res_ready;
  logic        cfg_req;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  longint core_edges = 0;

  ivanhoe_tre dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .cap_tvalid (cap_tvalid),
    .cap_tdata  (cap_tdata),
    .cap_tlast  (cap_tlast),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_ready  (res_ready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_err    (cfg_err),
    .cfg_rdata  (cfg_rdata),
    .scan_in    (16'h0000),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  cfg_master u_cfg (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .core_edges (core_edges),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_err    (cfg_err),
    .cfg_rdata  (cfg_rdata)
  );

  capture_driver u_cap (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .cap_tvalid (cap_tvalid),
    .cap_tdata  (cap_tdata),
    .cap_tlast  (cap_tlast)
  );

  result_receiver u_res (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .core_edges (core_edges),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_ready  (res_ready)
  );

  // clocks
  // clk_core is rounded to a multiple of 8 ps and clk_cfg is the whole number of quarters of it nearest
  // 4.069 ns, so the two clocks repeat their phase every 4 clk_cfg cycles and a START raised on every
  // fourth clk_cfg edge is seen by the core at the same point of its cycle each time.
  real    period_ns = 0.709;
  longint core_ps;
  longint cfg_ps;
  real    core_half_ns;
  real    cfg_half_ns;
  real    cfg_offset_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    core_ps = 8 * longint'($rtoi(period_ns * 125.0 + 0.5));
    cfg_ps = core_ps * longint'($rtoi(4069.0 * 4.0 / core_ps + 0.5)) / 4;
    core_half_ns = core_ps / 2000.0;
    cfg_half_ns = cfg_ps / 2000.0;
    cfg_offset_ns = (core_ps / 16) / 1000.0;
    fork
      forever #(core_half_ns) clk_core = ~clk_core;
      begin
        #(cfg_offset_ns);
        forever #(cfg_half_ns) clk_cfg = ~clk_cfg;
      end
    join_none
  end

  always @(posedge clk_core) core_edges <= core_edges + 1;

  // scan outputs are 0 in func
  always @(posedge clk_core) begin
    if (u_res.checking && !test_mode && scan_out !== 16'h0000) bench_fail($sformatf("scan_out 0x%04h in func", scan_out));
  end

  // watchdog
  real watchdog_us = 60.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    bench_fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
  end

  // register access
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output bit error, output logic [31:0] read_data);
    bit aborted;
    u_cfg.access(write, address, data, 1'b0, 1'b0, error, read_data, aborted);
    if (aborted) bench_fail($sformatf("register access to 0x%04h cut by a clk_cfg reset", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] read_data;
    reg_access(1'b1, address, data, error, read_data);
    if (error) bench_fail($sformatf("write of 0x%08h to 0x%04h refused", data, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    reg_access(1'b0, address, '0, error, data);
    if (error) bench_fail($sformatf("read of 0x%04h refused", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      bench_fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic reg_refused(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input string what);
    bit error;
    logic [31:0] read_data;
    reg_access(write, address, data, error, read_data);
    if (!error) bench_fail($sformatf("%s: %s of 0x%04h not refused", what, write ? "write" : "read", address));
  endtask

  // core clock helpers
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // test vectors
  string       case_name = "";
  logic [31:0] case_regs[9];
  logic [31:0] case_replica[256];
  logic [31:0] case_beats[4 * SLOT_SAMPLES];
  logic [63:0] case_expect[8];
  int          case_bursts;
  int          case_window;
  int          case_iters;
  int          case_words;
  int          case_base[4];

  function automatic bit file_present(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (case_regs[i]) case_regs[i] = 'x;
    foreach (case_expect[i]) case_expect[i] = 'x;
    foreach (case_replica[i]) case_replica[i] = 'x;
    foreach (case_beats[i]) case_beats[i] = 'x;
    if (!file_present({folder, "regs.hex"}) || !file_present({folder, "replica.hex"}) ||
        !file_present({folder, "beats.hex"}) || !file_present({folder, "expect.hex"})) begin
      bench_fail($sformatf("vectors of case %s are missing", name));
    end
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "replica.hex"}, case_replica);
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "expect.hex"}, case_expect);
    if ($isunknown(case_regs[8]) || $isunknown(case_replica[255]) ||
        $isunknown(case_beats[4 * SLOT_SAMPLES - 1]) || $isunknown(case_expect[7])) begin
      bench_fail($sformatf("vectors of case %s are short", name));
    end
    case_name = name;
    case_bursts = case_regs[0][1:0] + 1;
    case_iters = case_regs[0][15:8];
    case_window = case_regs[0][27:16];
    case_words = slot_words(case_window);
    for (int b = 0; b < 4; b++) case_base[b] = case_regs[2 + b][11:0];
  endtask

  // register and buffer state kept by the bench
  int          lanes = 32;
  int          seq = 0;
  bit          replica_valid = 1'b0;
  logic [31:0] replica_loaded[256];
  int          slot_loaded_base[4] = '{default: -1};
  int          slot_loaded_words[4] = '{default: 0};
  logic [31:0] slot_loaded_beats[4][SLOT_SAMPLES];

  function automatic void forget_buffer(input int base, input int words);
    for (int b = 0; b < 4; b++) begin
      if (slot_loaded_base[b] >= 0 && base < slot_loaded_base[b] + slot_loaded_words[b] &&
          slot_loaded_base[b] < base + words) begin
        slot_loaded_base[b] = -1;
      end
    end
  endfunction

  function automatic void forget_all();
    replica_valid = 1'b0;
    for (int b = 0; b < 4; b++) slot_loaded_base[b] = -1;
  endfunction

  task automatic program_case();
    reg_write(REG_ACQ_CFG, case_regs[0]);
    reg_write(REG_NCO_FREQ, case_regs[1]);
    for (int b = 0; b < 4; b++) reg_write(REG_BURST_BASE0 + b, case_regs[2 + b]);
    reg_write(REG_TRACK_GAIN, case_regs[6]);
    reg_write(REG_LOCK_THR, case_regs[7]);
    reg_write(REG_EXPECTED, case_regs[8]);
  endtask

  task automatic load_replica();
    for (int n = 0; n < 256; n++) begin
      if (!replica_valid || replica_loaded[n] !== case_replica[n]) begin
        reg_write(REG_REPLICA + n, case_replica[n]);
        replica_loaded[n] = case_replica[n];
      end
    end
    replica_valid = 1'b1;
  endtask

  // capture words into the buffer through the stream
  task automatic capture(input int base, input int words, input int burst, input int beats,
                         input bit close_with_last, input int gap_every, input bit garbage);
    logic [31:0] status;
    logic [31:0] data;
    int waited;
    forget_buffer(base, words);
    reg_write(REG_CAP_BASE, base);
    reg_write(REG_CAP_WORDS, words);
    reg_write(REG_CAP_CTRL, 32'h1);
    u_cap.arm_slot(base, words);
    for (int m = 0; m < beats; m++) begin
      data = garbage ? $urandom : case_beats[burst * SLOT_SAMPLES + m];
      u_cap.push_beat(data, close_with_last && m == beats - 1,
                      (gap_every > 0 && m % gap_every == gap_every - 1) ? 1 + m % 3 : 0);
    end
    waited = 0;
    while (!u_cap.queue_empty() || u_cap.slot_armed) begin
      @(posedge clk_core);
      if (++waited > 8 * beats + 100) bench_fail("capture did not finish");
    end
    core_wait(4);
    reg_read(REG_CAP_STATUS, status);
    if (status[0] !== 1'b0 || status[27:16] !== 12'(u_cap.slot_written)) begin
      bench_fail($sformatf("CAP_STATUS 0x%08h after a capture of %0d words at %0d, expected disarmed with %0d words",
                           status, u_cap.slot_written, base, u_cap.slot_written));
    end
  endtask

  task automatic load_bursts(input int gap_every);
    bit same;
    for (int b = 0; b < case_bursts; b++) begin
      same = slot_loaded_base[b] == case_base[b] && slot_loaded_words[b] >= case_words;
      for (int m = 0; same && m < 4 * case_words; m++) begin
        same = slot_loaded_beats[b][m] === case_beats[b * SLOT_SAMPLES + m];
      end
      if (!same) begin
        capture(case_base[b], case_words, b, 4 * case_words, 1'b0, gap_every, 1'b0);
        slot_loaded_base[b] = case_base[b];
        slot_loaded_words[b] = case_words;
        for (int m = 0; m < SLOT_SAMPLES; m++) slot_loaded_beats[b][m] = case_beats[b * SLOT_SAMPLES + m];
      end
    end
  endtask

  task automatic prepare_case(input string name);
    load_case(name);
    program_case();
    load_replica();
    load_bursts(0);
  endtask

  // acquisitions
  longint start_ack_edge;
  int     start_seq;

  task automatic start_acquisition(input string what = "");
    bit error;
    bit aborted;
    logic [31:0] read_data;
    u_cap.expect_feed(lanes, case_bursts, case_window, case_base[0], case_base[1], case_base[2], case_base[3]);
    u_cfg.access(1'b1, REG_CTRL, 32'h1, 1'b1, 1'b0, error, read_data, aborted);
    if (error || aborted) begin
      bench_fail(what == "" ? $sformatf("START of case %s refused", case_name) : {what, ": START refused"});
    end
    start_ack_edge = u_cfg.ack_core_edge;
    start_seq = seq;
    seq = (seq + 1) % 256;
  endtask

  function automatic string describe(input logic [63:0] beat);
    case (beat[63:60])
      4'h1: return $sformatf("start seq %0d bursts %0d replica %0d iters %0d window %0d freq 0x%06h",
                             beat[59:52], beat[51:50] + 1, beat[49:48], beat[47:40], beat[39:28], beat[23:0]);
      4'h2: return $sformatf("result seq %0d stalls %0d", beat[59:52], beat[31:0]);
      4'h3: return $sformatf("peak %0d bin %0d offset %0d score %0d", beat[59:58], beat[45:43], beat[42:32],
                             beat[31:0]);
      4'h4: return $sformatf("locked %0b tau %0d freq 0x%06h", beat[59], beat[43:24], beat[23:0]);
      4'h5: return $sformatf("rate %0d drift %0d", $signed(beat[47:24]), $signed(beat[23:0]));
      default: return "unknown type";
    endcase
  endfunction

  task automatic next_beat(input int timeout, output logic [63:0] data, output bit last, output longint taken_at);
    int waited;
    waited = 0;
    while (u_res.beat_data.size() == 0) begin
      @(posedge clk_core);
      if (++waited > timeout) bench_fail($sformatf("case %s: no result beat within %0d cycles", case_name, timeout));
    end
    data = u_res.beat_data.pop_front();
    last = u_res.beat_last.pop_front();
    taken_at = u_res.beat_edge.pop_front();
  endtask

  function automatic int acquisition_budget();
    return (((case_window + lanes - 1) / lanes) * case_bursts + case_iters + 4) * 256 * 3 + 4000;
  endfunction

  // Collects the start and result records of the last START, compares them with the vectors and
  // returns the cycles from the acknowledge of START to the last result beat.
  task automatic finish_acquisition(output longint cycles);
    logic [63:0] expected;
    logic [63:0] data;
    bit last;
    longint taken_at;
    for (int i = 0; i < 8; i++) begin
      next_beat(i == 0 ? 4000 : acquisition_budget(), data, last, taken_at);
      expected = case_expect[i];
      if (i <= 1) expected = with_seq(expected, start_seq);
      if (i == 1) expected[31:0] = u_cap.stalls;
      if (data !== expected) begin
        bench_fail($sformatf("case %s record beat %0d: got 0x%016h (%s), expected 0x%016h (%s)", case_name, i,
                             data, describe(data), expected, describe(expected)));
      end
      if (last !== (i == 0 || i == 7)) begin
        bench_fail($sformatf("case %s record beat %0d: res_last %0b", case_name, i, last));
      end
    end
    cycles = taken_at - start_ack_edge;
  endtask

  task automatic check_idle_after(input int stalls, input logic [63:0] lock_beat);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[2] !== lock_beat[59] || status[15:8] !== 8'(seq)) begin
      bench_fail($sformatf("case %s: STATUS 0x%08h after the result record, expected idle, LOCKED %0b, SEQ %0d",
                           case_name, status, lock_beat[59], seq));
    end
    reg_expect(REG_STALLS, stalls, {"STALLS after case ", case_name});
  endtask

  task automatic run_case(output longint cycles);
    start_acquisition();
    finish_acquisition(cycles);
    check_idle_after(u_cap.stalls, case_expect[6]);
    $display("case %s: %0d cycles, %0d stalls", case_name, cycles, u_cap.stalls);
  endtask

  // resets
  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    u_res.checking = 1'b0;
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    core_wait(8);
    u_res.checking = 1'b1;
    seq = 0;
    forget_all();
  endtask

  task automatic check_id();
    logic [31:0] id;
    reg_read(REG_ID, id);
    lanes = id[7:0];
    if (id[31:8] !== 24'h1A7E01 || lanes < 12 || lanes > 32 || lanes % 4 != 0) begin
      bench_fail($sformatf("ID reads 0x%08h", id));
    end
  endtask

  task automatic bench_start();
    if (core_ps < period_ns * 990.0 || core_ps > period_ns * 1010.0 || cfg_ps < 4069.0 * 0.99 ||
        cfg_ps > 4069.0 * 1.01) begin
      bench_fail($sformatf("clk_core %0d ps and clk_cfg %0d ps are not within 1%% of %0.3f ns and 4.069 ns",
                           core_ps, cfg_ps, period_ns));
    end
    $display("clk_core %0d ps, clk_cfg %0d ps", core_ps, cfg_ps);
    reset_both();
    check_id();
  endtask

  // free words after the highest selected burst slot
  function automatic int free_base();
    int top;
    top = 0;
    for (int b = 0; b < case_bursts; b++) if (case_base[b] + case_words > top) top = case_base[b] + case_words;
    return top;
  endfunction

  bit rearm_stop = 1'b0;
  int rearms = 0;

  // keeps the capture slot armed while the feed runs
  task automatic rearm_loop(input int base, input int words);
    rearm_stop = 1'b0;
    rearms = 0;
    fork
      begin
        while (!rearm_stop) begin
          @(posedge clk_core);
          if (!u_cap.slot_armed && !u_cap.feed_done && !rearm_stop) begin
            reg_write(REG_CAP_CTRL, 32'h1);
            u_cap.arm_slot(base, words);
            rearms++;
          end
        end
      end
    join_none
  endtask

  task automatic arm_free_slot(output int base, output int words);
    base = free_base();
    words = BUFFER_WORDS - base;
    if (words > 256) words = 256;
    if (words < 16) bench_fail($sformatf("case %s leaves no free words after its burst slots", case_name));
    forget_buffer(base, words);
    reg_write(REG_CAP_BASE, base);
    reg_write(REG_CAP_WORDS, words);
    reg_write(REG_CAP_CTRL, 32'h1);
    u_cap.arm_slot(base, words);
  endtask

  task automatic run_workload();
    string  names[3];
    longint cycles[3];
    int     windows[3];
    int     bursts[3];
    longint window_cycles;
    longint burst_cycles;
    int     iters[3];
    names = '{"wl_b1_w2048", "wl_b1_w1024", "wl_b4_w2048"};
    for (int i = 0; i < 3; i++) begin
      prepare_case(names[i]);
      windows[i] = case_window;
      bursts[i] = case_bursts;
      iters[i] = case_iters;
      run_case(cycles[i]);
    end

    window_cycles = 2 * (cycles[0] - cycles[1]);
    burst_cycles = (cycles[2] - cycles[0] + 2) / 3;
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE burst_cycles %0d", burst_cycles);
    $display("FIGURE cycles %0d", cycles[2]);

    // the differences give the cost of groups and of bursts only when nothing else changes
    if (windows[0] != 2048 || windows[1] != 1024 || windows[2] != 2048 || bursts[0] != 1 || bursts[1] != 1 ||
        bursts[2] != 4) begin
      bench_fail("workload cases do not have the windows 2048, 1024, 2048 and bursts 1, 1, 4");
    end
    if (iters[1] != iters[0] || iters[2] != iters[0]) begin
      bench_fail($sformatf("workload cases have TRACK_ITERS %0d, %0d, %0d, so the figures count tracking",
                           iters[0], iters[1], iters[2]));
    end
    if (window_cycles > 16384) bench_fail($sformatf("window_cycles %0d is over 16384", window_cycles));
    if (burst_cycles > 16384) bench_fail($sformatf("burst_cycles %0d is over 16384", burst_cycles));
  endtask

  task automatic run_collisions();
    longint clean;
    longint cycles;
    int base;
    int words;
    prepare_case("wl_b4_w2048");
    run_case(clean);

    arm_free_slot(base, words);
    u_cap.aim = u_cap.AIM_COLLIDE;
    rearm_loop(base, words);
    start_acquisition();
    finish_acquisition(cycles);
    rearm_stop = 1'b1;
    u_cap.aim = u_cap.AIM_OFF;
    check_idle_after(u_cap.stalls, case_expect[6]);
    $display("case %s: %0d cycles, %0d stalls, %0d re-arms, longest gap %0d cycles", case_name, cycles,
             u_cap.stalls, rearms, u_cap.longest_gap);

    if (cycles - clean != u_cap.stalls) begin
      bench_fail($sformatf("acquisition with %0d stalls took %0d cycles, %0d more than without",
                           u_cap.stalls, cycles, cycles - clean));
    end
    if (u_cap.longest_gap > 200 || u_cap.feed_last_read - u_cap.last_collision > 200) begin
      bench_fail($sformatf("collisions left a gap of %0d cycles", u_cap.longest_gap));
    end
    for (int k = 0; k < 64; k++) begin
      if (u_cap.main_hits[k] == 0) bench_fail($sformatf("no collision on main read %0d", k));
    end
    for (int k = 0; k < lanes / 4; k++) begin
      if (u_cap.shadow_hits[k] == 0) bench_fail($sformatf("no collision on shadow read %0d", k));
    end
  endtask

  bit result_quiet = 1'b0;

  always @(posedge clk_core) begin
    if (result_quiet && res_valid !== 1'b0) bench_fail("res_valid high after the core reset fell");
  end

  // drop the core reset pin so that the first edge after the fall is the next rising edge
  task automatic core_reset_fall();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    u_res.checking = 1'b0;
    @(posedge clk_core);
    @(negedge clk_core);
    result_quiet = 1'b1;
  endtask

  // Release the core reset with beats queued so that beats are sampled up to edge e+4, all lost,
  // and one more in cycle e+4, the first cycle out of reset, which must be counted as dropped.
  // A register write is raised on the first clk_cfg edge of that cycle.
  task automatic core_reset_rise();
    longint release_edge;
    bit error;
    bit aborted;
    logic [31:0] read_data;
    @(posedge clk_core);
    u_cap.queue_data.delete();
    u_cap.queue_last.delete();
    u_cap.queue_gap.delete();
    for (int i = 0; i < 6; i++) u_cap.push_beat(32'h0A5A_0A5A + i, 1'b0, 0);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_edge = core_edges + 1;
    while (core_edges < release_edge + 4) @(posedge clk_core);
    u_res.checking = 1'b1;
    @(posedge clk_cfg);
    u_cfg.access(1'b1, REG_NCO_FREQ, 32'h00AB_CDEF, 1'b0, 1'b1, error, read_data, aborted);
    reg_expect(REG_NCO_FREQ, error ? 32'h0 : 32'h00AB_CDEF, "write in the first cycle after the core reset");
    $display("write in the first cycle after the core reset: %s", error ? string'("refused") : string'("carried out"));
    reg_expect(REG_CAP_DROPPED, 32'd1, "beats lost in the core reset and one dropped after it");
    reg_expect(REG_CAP_STATUS, 32'd0, "CAP_STATUS after the core reset");
    reg_expect(REG_STATUS, 32'd0, "STATUS after the core reset");
    reg_expect(REG_STALLS, 32'd0, "STALLS after the core reset");
    reg_expect(REG_BACKPRESSURE, 32'd0, "BACKPRESSURE after the core reset");
    reg_expect(REG_ACQ_CFG, 32'h0800_0000, "ACQ_CFG after the core reset");
    reg_expect(REG_BURST_BASE0 + 1, 32'd576, "BURST_BASE1 after the core reset");
    reg_expect(REG_TRACK_GAIN, 32'h001F_0130, "TRACK_GAIN after the core reset");
    reg_expect(REG_EXPECTED, 32'h0, "EXPECTED after the core reset");
    reg_expect(REG_CAP_BASE, 32'h0, "CAP_BASE after the core reset");
    reg_expect(REG_CAP_WORDS, 32'd576, "CAP_WORDS after the core reset");
    if (u_res.beat_data.size() != 0) bench_fail("result beat taken after the core reset");
    result_quiet = 1'b0;
    seq = 0;
    replica_valid = 1'b0;
  endtask

  task automatic requests_in_core_reset();
    bit error;
    logic [31:0] read_data;
    core_wait(60);
    reg_access(1'b1, REG_NCO_FREQ, 32'h005A_5A5A, error, read_data);
    if (!error) bench_fail("write during the core reset not refused");
    reg_access(1'b0, REG_ID, '0, error, read_data);
    if (!error) bench_fail("read during the core reset not refused");
    reg_access(1'b1, REG_CAP_CTRL, 32'h1, error, read_data);
    if (!error) bench_fail("ARM during the core reset not refused");
    core_wait(40);
  endtask

  task automatic run_reset_core();
    longint cycles;
    int good;
    int waited;
    prepare_case("small");
    for (int m = 0; m < 5; m++) u_cap.push_beat($urandom, 1'b0, 1);
    while (!u_cap.queue_empty()) @(posedge clk_core);
    core_wait(4);
    reg_expect(REG_CAP_DROPPED, 32'd5, "CAP_DROPPED before the core reset");

    // reset in the middle of a capture that rewrites burst slot 0 with its own data
    reg_write(REG_CAP_BASE, case_base[0]);
    reg_write(REG_CAP_WORDS, case_words);
    reg_write(REG_CAP_CTRL, 32'h1);
    u_cap.arm_slot(case_base[0], case_words);
    good = 4 * (case_words / 3) + 2;
    for (int m = 0; m < good; m++) u_cap.push_beat(case_beats[m], 1'b0, 0);
    for (int m = 0; m < 2000; m++) u_cap.push_beat(32'h0F0F_0F0F ^ (m * 32'h0101_0101), m % 5 == 4, 0);
    waited = 0;
    while (u_cap.queue_data.size() > 2000) begin
      @(posedge clk_core);
      if (++waited > 2 * good + 100) bench_fail("capture previous the core reset did not run");
    end
    core_reset_fall();
    requests_in_core_reset();
    core_reset_rise();

    // slot 0 must still hold the case data, so the acquisition is exact without a new capture
    program_case();
    load_replica();
    run_case(cycles);

    // reset in the middle of an acquisition, with its start record waiting in the result FIFO
    u_res.mode = u_res.READY_LOW;
    start_acquisition();
    core_wait(int'(cycles / 2));
    core_reset_fall();
    requests_in_core_reset();
    u_res.mode = u_res.READY_ALWAYS;
    core_reset_rise();
    core_wait(100);
    if (u_res.beat_data.size() != 0) bench_fail("result beat of the aborted acquisition came out");

    program_case();
    load_replica();
    run_case(cycles);
  endtask

  // Drops rst_core_n an eighth of a cycle after edge f and raises it an eighth before edge f + 1, so that no
  // edge samples it low. Edge f + 1 is then edge e of the release, and cycle f + 5 the first out of reset.
  task automatic core_reset_pulse(input longint fall_edge);
    while (core_edges < fall_edge - 1) @(negedge clk_core);
    @(posedge clk_core);
    #(core_ps / 8000.0);
    rst_core_n = 1'b0;
    u_res.checking = 1'b0;
    #(core_ps * 6 / 8000.0);
    rst_core_n = 1'b1;
    fork
      begin
        @(negedge clk_core);
        result_quiet = 1'b1;
        while (core_edges < fall_edge + 5) @(negedge clk_core);
        result_quiet = 1'b0;
        u_res.checking = 1'b1;
      end
    join_none
  endtask

  task automatic capture_zeros(input int base, input int words);
    forget_buffer(base, words);
    reg_write(REG_CAP_BASE, base);
    reg_write(REG_CAP_WORDS, words);
    reg_write(REG_CAP_CTRL, 32'h1);
    u_cap.arm_slot(base, words);
    for (int m = 0; m < 4 * words; m++) u_cap.push_beat(32'h0, 1'b0, 0);
    while (!u_cap.queue_empty() || u_cap.slot_armed) @(posedge clk_core);
    core_wait(4);
    reg_expect(REG_CAP_STATUS, 32'(words) << 16, "CAP_STATUS after a capture of zeros");
  endtask

  // Every score of an acquisition over zero samples is 0, so the ties put offset 0 with bins 0 to 3 on top,
  // and F, tau, the rate and the drift are all 0.
  function automatic logic [63:0] zero_beat(input int index, input int record_seq);
    case (index)
      0:       return {4'h1, 8'(record_seq), 2'd0, 2'd0, 8'd0, 12'd2048, 28'd0};
      1:       return {4'h2, 8'(record_seq), 52'd0};
      6:       return {4'h4, 60'd0};
      7:       return {4'h5, 60'd0};
      default: return {4'h3, 2'(index - 2), 12'd0, 3'(index - 2), 43'd0};
    endcase
  endfunction

  task automatic run_reset_pulse();
    longint cycles;
    longint start_taken;
    longint out_of_reset;
    longint taken_at;
    logic [63:0] data;
    logic [31:0] status;
    bit last;
    bit error;
    bit aborted;
    logic [31:0] read_data;
    int refusals;
    int region;

    // A START just after a core reset runs with the reset values: one burst at word 0 over 2048 offsets,
    // replica 0, NCO_FREQ 0 and no tracking. Its 576 words hold zeros, and small runs from word 576.
    load_case("small");
    case_regs[2] = 576;
    case_base[0] = 576;
    capture_zeros(0, 576);
    load_replica();
    load_bursts(0);

    // pass 1 runs in region cycles 512 to 767 and drains its segment 3 in 640 to 671; eight pulses in a row
    // meet every segment of a lane that the combiner reads meanwhile
    for (int pulse = 0; pulse < 8; pulse++) begin
      region = 652 + pulse;
      program_case();
      start_acquisition();
      next_beat(4000, data, last, start_taken);
      if (data !== with_seq(case_expect[0], start_seq)) bench_fail($sformatf("case %s: start beat 0x%016h", case_name, data));
      core_reset_pulse(start_taken + region);
      out_of_reset = start_taken + region + 5;
      seq = 0;

      // START at once, again while refused
      u_cap.expect_feed(lanes, 1, 2048, 0, 576, 1152, 1728);
      @(posedge clk_cfg);
      refusals = 0;
      do begin
        u_cfg.access(1'b1, REG_CTRL, 32'h1, 1'b0, 1'b1, error, read_data, aborted);
        if (aborted) bench_fail("START after the core reset pulse cut by a clk_cfg reset");
        if (error) refusals++;
        if (refusals > 20) bench_fail("START refused 20 times after the core reset pulse");
      end while (error);
      start_seq = seq;
      seq = seq + 1;
      for (int i = 0; i < 8; i++) begin
        next_beat(i == 0 ? 4000 : (2048 / lanes + 4) * 256 * 3 + 4000, data, last, taken_at);
        if (i == 0) begin
          $display("core reset pulse in region cycle %0d: START refused %0d times, start record %0d cycles after the reset",
                   region, refusals, taken_at - out_of_reset);
        end
        if (data !== zero_beat(i, start_seq) || last !== (i == 0 || i == 7)) begin
          bench_fail($sformatf("pulse in region cycle %0d: record beat %0d is 0x%016h (%s), last %0b, expected 0x%016h (%s)",
                               region, i, data, describe(data), last, zero_beat(i, start_seq),
                               describe(zero_beat(i, start_seq))));
        end
      end
      check_idle_after(0, zero_beat(6, start_seq));
    end

    program_case();
    replica_valid = 1'b0;
    load_replica();
    run_case(cycles);

    // records waiting in the result FIFO, which the pulse must empty without showing a beat
    u_res.mode = u_res.READY_LOW;
    start_acquisition();
    do begin
      core_wait(100);
      reg_read(REG_STATUS, status);
    end while (status[0]);
    start_acquisition();
    core_reset_pulse(start_ack_edge + 600);
    core_wait(20);
    u_res.mode = u_res.READY_ALWAYS;
    core_wait(100);
    if (u_res.beat_data.size() != 0) bench_fail("result beat left after a core reset pulse");
    seq = 0;
    program_case();
    replica_valid = 1'b0;
    load_replica();
    run_case(cycles);
  endtask

  // cfg_ack, cfg_err and cfg_rdata stay 0 from the fifth clk_cfg edge of a reset until the next request
  bit cfg_quiet = 1'b0;

  always @(posedge clk_cfg) begin
    if (cfg_quiet) begin
      if (cfg_req) begin
        cfg_quiet = 1'b0;
      end else if (cfg_ack !== 1'b0 || cfg_err !== 1'b0 || cfg_rdata !== 32'h0) begin
        bench_fail($sformatf("after a clk_cfg reset: cfg_ack %0b, cfg_err %0b, cfg_rdata 0x%08h before a new request",
                             cfg_ack, cfg_err, cfg_rdata));
      end
    end
  end

  task automatic quiet_from_fifth_edge();
    repeat (4) begin
      @(posedge clk_cfg);
      if (cfg_ack !== 1'b0) bench_fail("cfg_ack high during the clk_cfg reset");
    end
    @(negedge clk_cfg);
    cfg_quiet = 1'b1;
  endtask

  // drop rst_cfg_n some clk_cfg edges into a write and read the register back after the reset
  task automatic cfg_reset_in_write(input logic [15:0] address, input logic [31:0] value, input int delay,
                                    input bit may_take_effect);
    logic [31:0] previous;
    logic [31:0] after;
    bit error;
    bit aborted;
    logic [31:0] read_data;
    longint release_edge;
    reg_read(address, previous);
    fork
      u_cfg.access(1'b1, address, value, 1'b0, 1'b0, error, read_data, aborted);
      begin
        @(posedge cfg_req);
        repeat (delay) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b0;
      end
    join
    if (!aborted) bench_fail($sformatf("write to 0x%04h finished previous the clk_cfg reset", address));
    quiet_from_fifth_edge();
    repeat (2) begin
      @(posedge clk_cfg);
      if (cfg_ack !== 1'b0) bench_fail("cfg_ack high during the clk_cfg reset");
    end
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    release_edge = u_cfg.edges + 1;
    while (u_cfg.edges < release_edge + 3) begin
      @(posedge clk_cfg);
      if (cfg_ack !== 1'b0) bench_fail("cfg_ack high after the clk_cfg reset");
    end
    u_cfg.access(1'b0, address, '0, 1'b0, 1'b1, error, after, aborted);
    if (error || aborted) bench_fail("read in the first cycle after the clk_cfg reset not carried out");
    if (after !== previous && (after !== value || !may_take_effect)) begin
      bench_fail($sformatf("register 0x%04h reads 0x%08h after a write of 0x%08h cut by the clk_cfg reset (was 0x%08h)",
                           address, after, value, previous));
    end
    $display("write to 0x%04h cut %0d clk_cfg edges in: %s", address, delay,
             after === value ? string'("took effect") : string'("had no effect"));
  endtask

  // A reset after the write was forwarded, with the host putting another write on the port during the reset.
  // The register must end with its old or the written value, and the other register must not change.
  task automatic cfg_reset_after_forward(input logic [15:0] address, input logic [15:0] other, input int delay);
    logic [31:0] previous;
    logic [31:0] other_previous;
    logic [31:0] value;
    logic [31:0] after;
    bit error;
    bit aborted;
    logic [31:0] read_data;
    longint release_edge;
    value = 32'h0013_5700 + delay;
    reg_read(address, previous);
    reg_read(other, other_previous);
    fork
      u_cfg.access(1'b1, address, value, 1'b0, 1'b0, error, read_data, aborted);
      begin
        @(posedge cfg_req);
        repeat (delay) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b0;
      end
    join
    if (!aborted) bench_fail($sformatf("write to 0x%04h finished previous the clk_cfg reset", address));
    for (int edge_count = 0; edge_count < 6; edge_count++) begin
      @(negedge clk_cfg);
      u_cfg.present(1'b0, edge_count % 2 == 0, edge_count < 3 ? address : other, 32'h00AC_E000 + edge_count);
    end
    rst_cfg_n = 1'b1;
    release_edge = u_cfg.edges + 1;
    while (u_cfg.edges < release_edge + 3) @(posedge clk_cfg);
    u_cfg.access(1'b0, address, '0, 1'b0, 1'b1, error, after, aborted);
    if (error || aborted) bench_fail("read in the first cycle after the clk_cfg reset not carried out");
    if (after !== previous && after !== value) begin
      bench_fail($sformatf("register 0x%04h reads 0x%08h after a forwarded write of 0x%08h and a clk_cfg reset %0d edges in (was 0x%08h)",
                           address, after, value, delay, previous));
    end
    reg_expect(other, other_previous, "register not written, after a clk_cfg reset with its address on the port");
    $display("forwarded write to 0x%04h cut %0d clk_cfg edges in: %s", address, delay,
             after === value ? string'("took effect") : string'("had no effect"));
  endtask

  // a clk_cfg reset with no request in flight
  task automatic cfg_reset_idle();
    longint release_edge;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    quiet_from_fifth_edge();
    repeat (2) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    release_edge = u_cfg.edges + 1;
    while (u_cfg.edges < release_edge + 8) @(posedge clk_cfg);
    if (!cfg_quiet) bench_fail("request raised during the check after a clk_cfg reset");
  endtask

  // test mode with the shift clock: both clocks at 100 MHz, the synchronizers bypassed
  // scan_en stays low, because with scan inserted a high scan_en shifts every flop and the register port no longer
  // answers; test_mode alone selects the reset bypass
  task automatic enter_shift();
    @(negedge clk_cfg);
    test_mode = 1'b1;
    core_half_ns = 5.0;
    cfg_half_ns = 5.0;
    repeat (8) @(posedge clk_cfg);
  endtask

  task automatic leave_shift();
    @(negedge clk_cfg);
    core_half_ns = core_ps / 2000.0;
    cfg_half_ns = cfg_ps / 2000.0;
    test_mode = 1'b0;
    repeat (4) @(posedge clk_cfg);
  endtask

  // Raises a read of ID in the cycle after the given number of clk_cfg edges and returns the edges to its
  // acknowledge. The request is raised on a falling edge, so that it is first sampled by the next rising one.
  task automatic timed_read(input int raise_edge, output longint latency);
    bit error;
    bit aborted;
    logic [31:0] read_data;
    longint raised;
    repeat (raise_edge) begin
      @(posedge clk_cfg);
      if (cfg_ack !== 1'b0) bench_fail("cfg_ack high before a request in shift");
    end
    @(negedge clk_cfg);
    raised = u_cfg.edges;
    u_cfg.access(1'b0, REG_ID, '0, 1'b0, 1'b1, error, read_data, aborted);
    if (aborted) bench_fail("read in shift cut by a reset");
    latency = u_cfg.ack_edge - raised;
  endtask

  // With the pin high before edge e the register port leaves reset at edge e + 2, so a request raised in cycle
  // e + 2 is answered as fast as one raised at any other time, and one raised in cycle e + 1 an edge later.
  task automatic run_shift_reset();
    longint latency;
    longint after_reset;
    enter_shift();
    timed_read(1, latency);
    for (int early = 0; early < 2; early++) begin
      @(negedge clk_cfg);
      rst_cfg_n = 1'b0;
      repeat (6) begin
        @(posedge clk_cfg);
        if (cfg_ack !== 1'b0) bench_fail("cfg_ack high during a clk_cfg reset in shift");
      end
      @(negedge clk_cfg);
      rst_cfg_n = 1'b1;
      timed_read(3 - early, after_reset);
      if (after_reset != latency + early) begin
        bench_fail($sformatf("read raised in cycle e + %0d after a clk_cfg reset in shift acknowledged after %0d edges, expected %0d",
                             2 - early, after_reset, latency + early));
      end
    end
    $display("shift: read acknowledged after %0d clk_cfg edges, also from cycle e + 2 after a reset", latency);
    leave_shift();
  endtask

  task automatic run_reset_cfg();
    longint cycles;
    prepare_case("small");
    start_acquisition();
    // A reset that falls before the edge that would register the request must leave no effect,
    // because the request stage is in reset from that edge.
    cfg_reset_in_write(REG_CAP_BASE, 32'h0000_0321, 0, 1'b0);
    cfg_reset_in_write(REG_CAP_BASE, 32'h0000_0123, 1, 1'b1);
    cfg_reset_in_write(REG_CAP_WORDS, 32'h0000_00AB, 3, 1'b1);
    cfg_reset_in_write(REG_CAP_BASE, 32'h0000_0456, 5, 1'b1);
    finish_acquisition(cycles);
    check_idle_after(u_cap.stalls, case_expect[6]);
    $display("case %s: %0d cycles across four clk_cfg resets", case_name, cycles);

    // forwarded writes, with the reset placed over the next clk_cfg cycles
    for (int delay = 2; delay <= 6; delay++) begin
      cfg_reset_after_forward(REG_NCO_FREQ, REG_EXPECTED, delay);
      cfg_reset_after_forward(REG_LOCK_THR, REG_TRACK_GAIN, delay);
    end

    // answers cleared by a reset
    reg_refused(1'b0, 16'h000C, '0, "read of an unlisted address");
    cfg_reset_idle();
    reg_expect(REG_ID, {24'h1A7E01, 8'(lanes)}, "ID after a clk_cfg reset");
    cfg_reset_idle();
    reg_expect(REG_ID, {24'h1A7E01, 8'(lanes)}, "ID after a second clk_cfg reset");

    run_shift_reset();
  endtask

  function automatic logic [31:0] window_field(input logic [31:0] acq, input int window, input int iters);
    logic [31:0] result;
    result = acq;
    result[27:16] = window;
    result[15:8] = iters;
    return result;
  endfunction

  task automatic expect_no_start(input string what);
    logic [31:0] status;
    reg_refused(1'b1, REG_CTRL, 32'h1, what);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[15:8] !== 8'(seq)) begin
      bench_fail($sformatf("%s: STATUS 0x%08h after a refused START", what, status));
    end
  endtask

  // an accepted START whose records are only checked for their start beat
  task automatic expect_start(input string what, input logic [31:0] acq);
    logic [63:0] data;
    bit last;
    longint taken_at;
    logic [63:0] expected;
    start_acquisition(what);
    expected = {4'h1, 8'(start_seq), acq[1:0], acq[3:2], acq[15:8], acq[27:16], 4'h0, case_regs[1][23:0]};
    next_beat(4000, data, last, taken_at);
    if (data !== expected) bench_fail($sformatf("%s: start beat 0x%016h, expected 0x%016h", what, data, expected));
    for (int i = 0; i < 7; i++) next_beat(200000, data, last, taken_at);
    if (data[63:60] !== 4'h5 || !last) bench_fail($sformatf("%s: result record ends with 0x%016h", what, data));
  endtask

  task automatic run_refused();
    logic [31:0] acq;
    logic [31:0] status;
    logic [31:0] masks[9];
    longint cycles;
    int base;
    masks = '{32'h0FFF_FF0F, 32'h00FF_FFFF, 32'hFFF, 32'hFFF, 32'hFFF, 32'hFFF, 32'h001F_0FFF, 32'hFFFF_FFFF, 32'h7FF};
    prepare_case("wl_b1_w2048");
    acq = case_regs[0];

    // addresses and read-only registers
    for (int i = 0; i < 8; i++) begin
      logic [15:0] address;
      address = i == 0 ? 16'h000C : i == 1 ? 16'h000F : i == 2 ? 16'h0015 : i == 3 ? 16'h0017 :
                i == 4 ? 16'h001A : i == 5 ? 16'h00FF : i == 6 ? 16'h0200 : 16'hFFFF;
      reg_refused(1'b0, address, '0, "read of an unlisted address");
      reg_refused(1'b1, address, 32'hFFFF_FFFF, "write to an unlisted address");
    end
    reg_refused(1'b1, REG_ID, 32'h0, "write to ID");
    reg_refused(1'b1, REG_STATUS, 32'hFFFF_FFFF, "write to STATUS");
    reg_refused(1'b1, REG_CAP_STATUS, 32'hFFFF_FFFF, "write to CAP_STATUS");
    reg_refused(1'b1, REG_CAP_DROPPED, 32'hFFFF_FFFF, "write to CAP_DROPPED");
    reg_refused(1'b1, REG_STALLS, 32'hFFFF_FFFF, "write to STALLS");
    reg_refused(1'b1, REG_BACKPRESSURE, 32'hFFFF_FFFF, "write to BACKPRESSURE");
    reg_expect(REG_STATUS, 32'h0, "STATUS after refused writes");
    reg_expect(REG_CAP_DROPPED, 32'h0, "CAP_DROPPED after refused writes");
    reg_expect(REG_STALLS, 32'h0, "STALLS after refused writes");
    reg_expect(REG_BACKPRESSURE, 32'h0, "BACKPRESSURE after refused writes");
    reg_expect(REG_CTRL, 32'h0, "CTRL read");
    reg_expect(REG_CAP_CTRL, 32'h0, "CAP_CTRL read");

    // START refused while idle
    reg_write(REG_ACQ_CFG, window_field(acq, 0, 0));
    expect_no_start("WINDOW 0");
    reg_write(REG_ACQ_CFG, window_field(acq, 2049, 0));
    expect_no_start("WINDOW 2049");
    reg_write(REG_ACQ_CFG, window_field(acq, 4095, 0));
    expect_no_start("WINDOW 4095");
    reg_write(REG_ACQ_CFG, window_field(acq, 2, 1));
    expect_no_start("TRACK_ITERS 1 with WINDOW 2");
    reg_write(REG_ACQ_CFG, (window_field(acq, 8, 0) & ~32'h3) | 32'h1);
    reg_write(REG_BURST_BASE0 + 1, BUFFER_WORDS - slot_words(8) + 1);
    expect_no_start("burst slot 1 ending beyond the buffer");
    reg_write(REG_ACQ_CFG, (window_field(acq, 8, 0) & ~32'h3) | 32'h3);
    reg_write(REG_BURST_BASE0 + 1, 0);
    reg_write(REG_BURST_BASE0 + 3, BUFFER_WORDS - slot_words(8) + 1);
    expect_no_start("burst slot 3 ending beyond the buffer");
    if (u_res.beat_data.size() != 0) bench_fail("refused START produced a record");

    // the same limits, just inside
    reg_write(REG_BURST_BASE0 + 3, BUFFER_WORDS - slot_words(8));
    expect_start("burst slot 3 ending on the last word", (window_field(acq, 8, 0) & ~32'h3) | 32'h3);
    reg_write(REG_ACQ_CFG, window_field(acq, 3, 1) & ~32'h3);
    reg_write(REG_BURST_BASE0 + 3, 4095);
    expect_start("TRACK_ITERS 1 with WINDOW 3, slot 3 unselected", window_field(acq, 3, 1) & ~32'h3);

    // each of four selected slots alone at the end of the buffer
    reg_write(REG_ACQ_CFG, (window_field(acq, 8, 0) & ~32'h3) | 32'h3);
    for (int slot = 0; slot < 4; slot++) begin
      for (int b = 0; b < 4; b++) reg_write(REG_BURST_BASE0 + b, 576 * b);
      reg_write(REG_BURST_BASE0 + slot, BUFFER_WORDS - slot_words(8) + 1);
      expect_no_start($sformatf("burst slot %0d of four ending one word beyond the buffer", slot));
      reg_write(REG_BURST_BASE0 + slot, BUFFER_WORDS - slot_words(8));
      expect_start($sformatf("burst slot %0d of four ending on the last word", slot),
                   (window_field(acq, 8, 0) & ~32'h3) | 32'h3);
    end
    program_case();

    // capture slot rules while idle
    reg_read(REG_CAP_STATUS, status);
    reg_write(REG_CAP_WORDS, 0);
    reg_refused(1'b1, REG_CAP_CTRL, 32'h1, "ARM with CAP_WORDS 0");
    reg_write(REG_CAP_BASE, 2500);
    reg_write(REG_CAP_WORDS, 61);
    reg_refused(1'b1, REG_CAP_CTRL, 32'h1, "ARM with a slot ending beyond the buffer");
    reg_write(REG_CAP_BASE, 0);
    reg_write(REG_CAP_WORDS, 2561);
    reg_refused(1'b1, REG_CAP_CTRL, 32'h1, "ARM with CAP_WORDS 2561");
    reg_expect(REG_CAP_STATUS, status, "CAP_STATUS after refused ARMs");

    // armed over burst slot 0 before its beats arrive
    reg_write(REG_CAP_BASE, case_base[0]);
    reg_write(REG_CAP_WORDS, case_words);
    reg_write(REG_CAP_CTRL, 32'h1);
    u_cap.arm_slot(case_base[0], case_words);
    expect_no_start("START with the armed capture slot over burst slot 0");
    reg_refused(1'b1, REG_CAP_BASE, case_base[0] + 7, "CAP_BASE while armed");
    reg_refused(1'b1, REG_CAP_WORDS, 5, "CAP_WORDS while armed");
    reg_refused(1'b1, REG_CAP_CTRL, 32'h1, "ARM while armed");
    reg_expect(REG_CAP_BASE, case_base[0], "CAP_BASE after a refused write");
    reg_expect(REG_CAP_WORDS, case_words, "CAP_WORDS after a refused write");
    reg_expect(REG_CAP_STATUS, 32'h1, "CAP_STATUS armed with no word");
    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b1) bench_fail($sformatf("STATUS 0x%08h without CAP_ARMED", status));
    for (int m = 0; m < 4 * case_words; m++) u_cap.push_beat(case_beats[m], 1'b0, 0);
    while (!u_cap.queue_empty() || u_cap.slot_armed) @(posedge clk_core);
    core_wait(4);
    reg_expect(REG_CAP_STATUS, case_words << 16, "CAP_STATUS after the capture");

    // requests while BUSY
    base = free_base();
    start_acquisition();
    for (int r = 0; r < 9; r++) begin
      reg_refused(1'b1, REG_ACQ_CFG + r, ~case_regs[r] & masks[r], "write while BUSY");
    end
    reg_refused(1'b0, REG_REPLICA + 5, '0, "REPLICA read while BUSY");
    reg_refused(1'b1, REG_REPLICA + 6, ~case_replica[6], "REPLICA write while BUSY");
    reg_refused(1'b1, REG_CTRL, 32'h1, "START while BUSY");
    reg_write(REG_CAP_BASE, case_base[0] + case_words - 1);
    reg_write(REG_CAP_WORDS, 1);
    reg_refused(1'b1, REG_CAP_CTRL, 32'h1, "ARM over a selected burst slot while BUSY");
    reg_write(REG_CAP_BASE, base);
    reg_write(REG_CAP_WORDS, 2);
    reg_write(REG_CAP_CTRL, 32'h1);
    u_cap.arm_slot(base, 2);
    reg_read(REG_STATUS, status);
    if (status[1:0] !== 2'b11) bench_fail($sformatf("STATUS 0x%08h while BUSY with the capture armed", status));
    for (int m = 0; m < 8; m++) u_cap.push_beat($urandom, 1'b0, 0);
    finish_acquisition(cycles);
    check_idle_after(u_cap.stalls, case_expect[6]);
    $display("case %s: %0d cycles with requests while BUSY, %0d stalls", case_name, cycles, u_cap.stalls);

    // nothing changed
    for (int r = 0; r < 9; r++) reg_expect(REG_ACQ_CFG + r, case_regs[r] & masks[r], "register after a refused write");
    reg_expect(REG_REPLICA + 5, case_replica[5], "REPLICA[5]");
    reg_expect(REG_REPLICA + 6, case_replica[6], "REPLICA[6] after a refused write");
    reg_expect(REG_CAP_STATUS, 32'h2 << 16, "CAP_STATUS after the capture while BUSY");
    if (u_res.beat_data.size() != 0) bench_fail("START while BUSY produced a record");
  endtask

  task automatic check_beat(input int index, input int record_seq, input logic [63:0] data, input bit last,
                            input string what);
    logic [63:0] expected;
    expected = case_expect[index];
    if (index <= 1) expected = with_seq(expected, record_seq);
    if (data !== expected || last !== (index == 0 || index == 7)) begin
      bench_fail($sformatf("%s: record %0d beat %0d is 0x%016h (%s), last %0b, expected 0x%016h (%s)", what,
                           record_seq, index, data, describe(data), last, expected, describe(expected)));
    end
  endtask

  // Two acquisitions with res_ready low leave 16 beats in the FIFO, and six are then taken, so the
  // next result record finds the FIFO full after five beats. res_ready stays low until the given
  // number of cycles after the acknowledge of that START and is then high.
  task automatic pressed_acquisition(input longint release_after, output longint cycles, output longint held,
                                     output logic [31:0] pressure);
    logic [31:0] status;
    logic [63:0] data;
    bit last;
    longint taken_at;
    longint low_before;
    int first_seq;
    int waited;
    u_res.mode = u_res.READY_LOW;
    first_seq = seq;
    for (int i = 0; i < 2; i++) begin
      start_acquisition();
      waited = 0;
      do begin
        core_wait(100);
        reg_read(REG_STATUS, status);
        if (++waited > 200) bench_fail("acquisition with res_ready low did not finish");
      end while (status[0]);
    end
    core_wait(50);
    if (u_res.beat_data.size() != 0) bench_fail("beat taken with res_ready low");

    u_res.allowance = 6;
    u_res.mode = u_res.READY_COUNT;
    for (int i = 0; i < 6; i++) begin
      next_beat(200, data, last, taken_at);
      check_beat(i, first_seq, data, last, "back-pressure");
    end
    u_res.mode = u_res.READY_LOW;
    start_acquisition();
    low_before = u_res.low_cycles;
    while (core_edges < start_ack_edge + release_after) @(negedge clk_core);
    u_res.mode = u_res.READY_ALWAYS;

    for (int i = 6; i < 24; i++) begin
      next_beat(4000, data, last, taken_at);
      check_beat(i % 8, first_seq + i / 8, data, last, "back-pressure");
    end
    cycles = taken_at - start_ack_edge;
    held = u_res.low_cycles - low_before;
    reg_read(REG_BACKPRESSURE, pressure);
    reg_expect(REG_STALLS, 32'h0, "STALLS after back-pressure");
    $display("case %s: %0d cycles under back-pressure, res_ready low for %0d, BACKPRESSURE %0d", case_name,
             cycles, held, pressure);
  endtask

  task automatic run_backpressure();
    longint clean;
    longint cycles[2];
    longint held[2];
    logic [31:0] pressure[2];
    longint toggled;
    longint low_before;
    prepare_case("small");
    run_case(clean);
    reg_expect(REG_BACKPRESSURE, 32'h0, "BACKPRESSURE with res_ready high");

    // a toggling receiver never fills the FIFO
    u_res.mode = u_res.READY_TOGGLE;
    low_before = u_res.low_cycles;
    start_acquisition();
    finish_acquisition(toggled);
    check_idle_after(0, case_expect[6]);
    reg_expect(REG_BACKPRESSURE, 32'h0, "BACKPRESSURE with res_ready toggling");
    $display("case %s: %0d cycles with res_ready toggling", case_name, toggled);
    if (toggled - clean > u_res.low_cycles - low_before) begin
      bench_fail($sformatf("acquisition with res_ready toggling took %0d cycles against %0d", toggled, clean));
    end

    // a full FIFO, released 137 cycles later the second time
    pressed_acquisition(clean + 300, cycles[0], held[0], pressure[0]);
    pressed_acquisition(clean + 437, cycles[1], held[1], pressure[1]);
    if (pressure[0] == 0 || pressure[0] > held[0]) begin
      bench_fail($sformatf("BACKPRESSURE %0d with res_ready low for %0d cycles", pressure[0], held[0]));
    end
    if (cycles[0] - clean > held[0]) begin
      bench_fail($sformatf("acquisition took %0d cycles more under back-pressure, res_ready low for %0d",
                           cycles[0] - clean, held[0]));
    end
    if (pressure[1] - pressure[0] != 137 || cycles[1] - cycles[0] != 137) begin
      bench_fail($sformatf("holding 137 cycles longer added %0d to BACKPRESSURE and %0d to the acquisition",
                           pressure[1] - pressure[0], cycles[1] - cycles[0]));
    end
  endtask

  task automatic run_w1000();
    longint cycles;
    int base;
    int words;
    prepare_case("w1000");
    if (case_window != 1000) bench_fail("case w1000 does not have WINDOW 1000");
    arm_free_slot(base, words);
    u_cap.aim = u_cap.AIM_PAST_SLOT;
    rearm_loop(base, words);
    start_acquisition();
    finish_acquisition(cycles);
    rearm_stop = 1'b1;
    u_cap.aim = u_cap.AIM_OFF;
    check_idle_after(u_cap.stalls, case_expect[6]);
    $display("case %s: %0d cycles, %0d stalls, %0d writes during the feed, %0d on reads past the slot end",
             case_name, cycles, u_cap.stalls, u_cap.writes_in_feed, u_cap.past_slot_hits);
    if (u_cap.past_slot_hits < case_bursts) begin
      bench_fail($sformatf("only %0d capture writes met reads past the end of a burst slot", u_cap.past_slot_hits));
    end
  endtask

  task automatic run_single(input string name);
    longint cycles;
    prepare_case(name);
    run_case(cycles);
  endtask

  task automatic run_derotation();
    run_single("fullscale");
    run_single("rounding");
  endtask

  // every lane must hold a reported peak in one of the cases
  task automatic run_lanes();
    longint cycles;
    bit     peak_lane[int];
    for (int c = 0; c < 8; c++) begin
      prepare_case($sformatf("lanes_%0d", c));
      run_case(cycles);
      for (int i = 2; i <= 5; i++) peak_lane[int'(case_expect[i][42:32]) % lanes] = 1'b1;
    end
    for (int lane = 0; lane < lanes; lane++) begin
      if (!peak_lane.exists(lane)) bench_fail($sformatf("no case has a peak on lane %0d", lane));
    end
  endtask

  task automatic run_tracking();
    longint cycles;
    prepare_case("tracking");
    if (case_iters == 0 || case_expect[6][59] !== 1'b1) bench_fail("case tracking does not track to lock");
    run_case(cycles);
  endtask

  task automatic check_field_masks();
    logic [15:0] addresses[11];
    logic [31:0] masks[11];
    logic [31:0] resets[11];
    addresses = '{REG_ACQ_CFG, REG_NCO_FREQ, REG_BURST_BASE0, REG_BURST_BASE0 + 1, REG_BURST_BASE0 + 2,
                  REG_BURST_BASE0 + 3, REG_TRACK_GAIN, REG_LOCK_THR, REG_EXPECTED, REG_CAP_BASE, REG_CAP_WORDS};
    masks = '{32'h0FFF_FF0F, 32'h00FF_FFFF, 32'hFFF, 32'hFFF, 32'hFFF, 32'hFFF, 32'h001F_0FFF, 32'hFFFF_FFFF,
              32'h7FF, 32'hFFF, 32'hFFF};
    resets = '{32'h0800_0000, 32'h0, 32'd0, 32'd576, 32'd1152, 32'd1728, 32'h001F_0130, 32'h0008_0010, 32'h0,
               32'h0, 32'd576};
    for (int i = 0; i < 11; i++) reg_expect(addresses[i], resets[i], "reset value");
    reg_expect(REG_STATUS, 32'h0, "STATUS reset value");
    reg_expect(REG_CAP_STATUS, 32'h0, "CAP_STATUS reset value");
    reg_expect(REG_CAP_DROPPED, 32'h0, "CAP_DROPPED reset value");
    reg_expect(REG_STALLS, 32'h0, "STALLS reset value");
    reg_expect(REG_BACKPRESSURE, 32'h0, "BACKPRESSURE reset value");
    reg_expect(REG_CTRL, 32'h0, "CTRL read");
    reg_expect(REG_CAP_CTRL, 32'h0, "CAP_CTRL read");
    for (int i = 0; i < 11; i++) begin
      reg_write(addresses[i], 32'hFFFF_FFFF);
      reg_expect(addresses[i], masks[i], "field mask");
      reg_write(addresses[i], 32'h5555_5555);
      reg_expect(addresses[i], masks[i] & 32'h5555_5555, "field mask");
      reg_write(addresses[i], resets[i]);
    end
    reg_write(REG_REPLICA + 200, 32'hA5C3_3C5A);
    reg_write(REG_REPLICA + 201, 32'h5A3C_C3A5);
    reg_expect(REG_REPLICA + 200, 32'hA5C3_3C5A, "REPLICA[200]");
    reg_expect(REG_REPLICA + 201, 32'h5A3C_C3A5, "REPLICA[201]");
    replica_valid = 1'b0;
  endtask

  task automatic run_capture();
    longint cycles;
    bit partial;
    check_field_masks();

    // beats with no slot armed
    for (int m = 0; m < 37; m++) u_cap.push_beat($urandom, m % 9 == 8, m % 4);
    while (!u_cap.queue_empty()) @(posedge clk_core);
    core_wait(4);
    reg_expect(REG_CAP_DROPPED, 32'd37, "CAP_DROPPED after beats with no slot");

    // words closed by tlast after two samples, one cycle after a full word, and after four samples
    reg_write(REG_CAP_BASE, 2400);
    reg_write(REG_CAP_WORDS, 20);
    reg_write(REG_CAP_CTRL, 32'h1);
    u_cap.arm_slot(2400, 20);
    reg_expect(REG_CAP_STATUS, 32'h1, "CAP_STATUS armed");
    for (int m = 0; m < 5; m++) u_cap.push_beat($urandom, 1'b0, m == 2 ? 5 : 0);
    while (!u_cap.queue_empty()) @(posedge clk_core);
    core_wait(4);
    reg_expect(REG_CAP_STATUS, 32'h1 | (32'd1 << 16), "CAP_STATUS one word into a capture");
    reg_refused(1'b1, REG_CAP_WORDS, 7, "CAP_WORDS while armed");
    reg_expect(REG_CAP_STATUS, 32'h1 | (32'd1 << 16), "CAP_STATUS after a refused CAP_WORDS");
    u_cap.push_beat($urandom, 1'b1, 0);
    while (!u_cap.queue_empty()) @(posedge clk_core);
    core_wait(4);
    reg_expect(REG_CAP_STATUS, 32'd2 << 16, "CAP_STATUS after tlast on the second sample of a word");
    for (int m = 0; m < 5; m++) u_cap.push_beat($urandom, 1'b0, 0);
    reg_write(REG_CAP_CTRL, 32'h1);
    u_cap.arm_slot(2400, 20);
    for (int m = 0; m < 5; m++) u_cap.push_beat($urandom, m == 4, 0);
    while (!u_cap.queue_empty()) @(posedge clk_core);
    core_wait(4);
    reg_expect(REG_CAP_STATUS, 32'd2 << 16, "CAP_STATUS after tlast one cycle after a full word");
    reg_write(REG_CAP_CTRL, 32'h1);
    u_cap.arm_slot(2400, 20);
    for (int m = 0; m < 12; m++) u_cap.push_beat($urandom, m == 11, 0);
    while (!u_cap.queue_empty()) @(posedge clk_core);
    core_wait(4);
    reg_expect(REG_CAP_STATUS, 32'd3 << 16, "CAP_STATUS after tlast on the last sample of a word");
    reg_expect(REG_CAP_DROPPED, 32'd42, "CAP_DROPPED after beats past the end of a capture");
    reg_write(REG_CAP_WORDS, 3);
    reg_write(REG_CAP_CTRL, 32'h1);
    u_cap.arm_slot(2400, 3);
    for (int m = 0; m < 14; m++) u_cap.push_beat($urandom, 1'b0, m % 3);
    while (!u_cap.queue_empty()) @(posedge clk_core);
    core_wait(4);
    reg_expect(REG_CAP_STATUS, 32'd3 << 16, "CAP_STATUS after a capture that filled its slot");
    reg_expect(REG_CAP_DROPPED, 32'd44, "CAP_DROPPED after beats past a full slot");

    // ties case, each slot first filled with noise and then captured with gaps, up to its last sample
    load_case("ties");
    program_case();
    load_replica();
    partial = (case_window + 255) % 4 != 0;
    for (int b = 0; b < case_bursts; b++) begin
      capture(case_base[b], case_words, b, 4 * case_words, 1'b0, 0, 1'b1);
      capture(case_base[b], case_words, b, case_window + 255, partial, 7, 1'b0);
    end
    run_case(cycles);
    if (!partial) $display("case ties: no partial word, WINDOW + 255 is a multiple of 4");
  endtask

  string test_name = "";

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload":     watchdog_us = 200.0;
      "collisions":   watchdog_us = 200.0;
      "reset_pulse":  watchdog_us = 200.0;
      default:        watchdog_us = 80.0;
    endcase
    bench_start();
    case (test_name)
      "workload":     run_workload();
      "collisions":   run_collisions();
      "reset_core":   run_reset_core();
      "reset_cfg":    run_reset_cfg();
      "reset_pulse":  run_reset_pulse();
      "refused":      run_refused();
      "backpressure": run_backpressure();
      "w1000":        run_w1000();
      "fullscale":    run_derotation();
      "lanes":        run_lanes();
      "tracking":     run_tracking();
      "capture":      run_capture();
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
