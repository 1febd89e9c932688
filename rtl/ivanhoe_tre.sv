module ivanhoe_tre #(
  parameter int LANES = 32
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        cap_tvalid,
  input  logic [31:0] cap_tdata,
  input  logic        cap_tlast,

  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        res_ready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam int CORE_UNITS  = 7;
  localparam int UNIT_FRONT  = 0;
  localparam int UNIT_COMB   = 1;
  localparam int UNIT_TRACK  = 2;
  localparam int UNIT_REGS   = 3;
  localparam int UNIT_SEQ    = 4;
  localparam int UNIT_RESULT = 5;
  localparam int UNIT_PORT   = 6;

  logic                  core_rst_sync;
  logic [CORE_UNITS-1:0] core_rst;
  logic [CORE_UNITS-1:0] core_rst_port;
  logic                  cfg_rst_sync;
  logic [0:0]            cfg_rst;
  logic [0:0]            cfg_rst_port;

  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_done;
  logic         reg_err;
  logic [31:0]  reg_rdata;

  logic         busy;
  logic         locked;
  logic [7:0]   seq_next;
  logic [31:0]  backpressure;
  logic         start;
  logic [11:0]  window;
  logic [2:0]   bursts;
  logic [1:0]   replica;
  logic [7:0]   track_iters;
  logic [23:0]  nco_freq;
  logic [47:0]  burst_base;
  logic [31:0]  track_gain;
  logic [31:0]  lock_thr;
  logic [10:0]  expected;
  logic [7:0]   groups;

  logic         cap_arm;
  logic [11:0]  cap_base;
  logic [11:0]  cap_words;
  logic         cap_armed;
  logic [11:0]  cap_written;
  logic [31:0]  cap_dropped;

  logic         run_start;
  logic [7:0]   run_groups;
  logic [2:0]   run_bursts;
  logic [1:0]   run_burst_first;
  logic [10:0]  run_base;
  logic [23:0]  run_freq;
  logic         run_busy;
  logic         stall_clear;
  logic [31:0]  stall_count;

  logic         rep_req;
  logic         rep_we;
  logic [7:0]   rep_addr;
  logic [31:0]  rep_wdata;
  logic         rep_ack;
  logic [31:0]  rep_rdata;

  logic         part_valid;
  logic [17:0]  part_i;
  logic [17:0]  part_q;
  logic [5:0]   part_lane;
  logic [2:0]   part_seg;
  logic [7:0]   part_group;
  logic [1:0]   part_burst;
  logic         part_last;

  logic         acq_start;
  logic         track_mode;
  logic         peaks_valid;
  logic [127:0] peak_score;
  logic [43:0]  peak_offset;
  logic [11:0]  peak_bin;

  logic         track_init;
  logic         next_valid;
  logic [10:0]  next_base;
  logic [1:0]   next_burst;
  logic [23:0]  next_freq;
  logic         track_done;
  logic [23:0]  final_freq;
  logic [19:0]  final_tau;
  logic [23:0]  final_rate;
  logic [23:0]  final_drift;
  logic         final_locked;

  logic         push;
  logic [63:0]  push_data;
  logic         push_last;
  logic         full;

  assign scan_out = '0;

  // resets
  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst_sync)
  );

  reset_tree #(
    .UNITS    (CORE_UNITS),
    .BRANCHES (3)
  ) u_core_reset_tree (
    .clk      (clk_core),
    .rst_sync (core_rst_sync),
    .rst      (core_rst),
    .rst_port (core_rst_port)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .test_mode (test_mode),
    .rst       (cfg_rst_sync)
  );

  reset_tree #(
    .UNITS    (1),
    .BRANCHES (1)
  ) u_cfg_reset_tree (
    .clk      (clk_cfg),
    .rst_sync (cfg_rst_sync),
    .rst      (cfg_rst),
    .rst_port (cfg_rst_port)
  );

  // register port
  cfg_port u_cfg_port (
    .clk_cfg       (clk_cfg),
    .rst_cfg       (cfg_rst[0]),
    .rst_cfg_port  (cfg_rst_port[0]),
    .clk_core      (clk_core),
    .rst_core_port (core_rst_port[UNIT_PORT]),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata)
  );

  reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .clk          (clk_core),
    .rst          (core_rst[UNIT_REGS]),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .busy         (busy),
    .locked       (locked),
    .seq_next     (seq_next),
    .backpressure (backpressure),
    .start        (start),
    .window       (window),
    .bursts       (bursts),
    .replica      (replica),
    .track_iters  (track_iters),
    .nco_freq     (nco_freq),
    .burst_base   (burst_base),
    .track_gain   (track_gain),
    .lock_thr     (lock_thr),
    .expected     (expected),
    .groups       (groups),
    .cap_arm      (cap_arm),
    .cap_base     (cap_base),
    .cap_words    (cap_words),
    .cap_armed    (cap_armed),
    .cap_written  (cap_written),
    .cap_dropped  (cap_dropped),
    .stall_count  (stall_count),
    .rep_req      (rep_req),
    .rep_we       (rep_we),
    .rep_addr     (rep_addr),
    .rep_wdata    (rep_wdata),
    .rep_ack      (rep_ack),
    .rep_rdata    (rep_rdata)
  );

  // acquisition and tracking schedule
  sequencer u_sequencer (
    .clk             (clk_core),
    .rst             (core_rst[UNIT_SEQ]),
    .scan_en         (scan_en),
    .start           (start),
    .busy            (busy),
    .locked          (locked),
    .seq_next        (seq_next),
    .backpressure    (backpressure),
    .window          (window),
    .bursts          (bursts),
    .replica         (replica),
    .track_iters     (track_iters),
    .nco_freq        (nco_freq),
    .groups          (groups),
    .run_start       (run_start),
    .run_groups      (run_groups),
    .run_bursts      (run_bursts),
    .run_burst_first (run_burst_first),
    .run_base        (run_base),
    .run_freq        (run_freq),
    .run_busy        (run_busy),
    .stall_clear     (stall_clear),
    .stall_count     (stall_count),
    .acq_start       (acq_start),
    .track_mode      (track_mode),
    .peaks_valid     (peaks_valid),
    .peak_score      (peak_score),
    .peak_offset     (peak_offset),
    .peak_bin        (peak_bin),
    .track_init      (track_init),
    .next_valid      (next_valid),
    .next_base       (next_base),
    .next_burst      (next_burst),
    .next_freq       (next_freq),
    .track_done      (track_done),
    .final_freq      (final_freq),
    .final_tau       (final_tau),
    .final_rate      (final_rate),
    .final_drift     (final_drift),
    .final_locked    (final_locked),
    .push            (push),
    .push_data       (push_data),
    .push_last       (push_last),
    .full            (full)
  );

  // capture, buffer, feed and lanes
  front #(
    .LANES (LANES)
  ) u_front (
    .clk             (clk_core),
    .rst             (core_rst[UNIT_FRONT]),
    .rst_port        (core_rst_port[UNIT_FRONT]),
    .scan_en         (scan_en),
    .cap_tvalid      (cap_tvalid),
    .cap_tdata       (cap_tdata),
    .cap_tlast       (cap_tlast),
    .cap_arm         (cap_arm),
    .cap_base        (cap_base),
    .cap_words       (cap_words),
    .cap_armed       (cap_armed),
    .cap_written     (cap_written),
    .cap_dropped     (cap_dropped),
    .run_start       (run_start),
    .run_groups      (run_groups),
    .run_bursts      (run_bursts),
    .run_burst_first (run_burst_first),
    .run_base        (run_base),
    .run_window      (window),
    .run_freq        (run_freq),
    .run_replica     (replica),
    .burst_base      (burst_base),
    .run_busy        (run_busy),
    .stall_clear     (stall_clear),
    .stall_count     (stall_count),
    .part_valid      (part_valid),
    .part_i          (part_i),
    .part_q          (part_q),
    .part_lane       (part_lane),
    .part_seg        (part_seg),
    .part_group      (part_group),
    .part_burst      (part_burst),
    .part_last       (part_last),
    .rep_req         (rep_req),
    .rep_we          (rep_we),
    .rep_addr        (rep_addr),
    .rep_wdata       (rep_wdata),
    .rep_ack         (rep_ack),
    .rep_rdata       (rep_rdata)
  );

  // segment combining and peak search
  combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk         (clk_core),
    .rst         (core_rst[UNIT_COMB]),
    .scan_en     (scan_en),
    .part_valid  (part_valid),
    .part_i      (part_i),
    .part_q      (part_q),
    .part_lane   (part_lane),
    .part_seg    (part_seg),
    .part_group  (part_group),
    .part_burst  (part_burst),
    .part_last   (part_last),
    .acq_start   (acq_start),
    .acq_window  (window),
    .acq_bursts  (bursts),
    .track_mode  (track_mode),
    .peaks_valid (peaks_valid),
    .peak_score  (peak_score),
    .peak_offset (peak_offset),
    .peak_bin    (peak_bin)
  );

  // tracking loops
  tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk          (clk_core),
    .rst          (core_rst[UNIT_TRACK]),
    .scan_en      (scan_en),
    .part_valid   (part_valid),
    .part_i       (part_i),
    .part_q       (part_q),
    .part_lane    (part_lane),
    .part_seg     (part_seg),
    .part_last    (part_last),
    .track_mode   (track_mode),
    .track_init   (track_init),
    .init_offset  (peak_offset[10:0]),
    .init_bin     (peak_bin[2:0]),
    .nco_freq     (nco_freq),
    .window       (window),
    .bursts       (bursts),
    .iters        (track_iters),
    .track_gain   (track_gain),
    .lock_thr     (lock_thr),
    .expected     (expected),
    .next_valid   (next_valid),
    .next_base    (next_base),
    .next_burst   (next_burst),
    .next_freq    (next_freq),
    .track_done   (track_done),
    .final_freq   (final_freq),
    .final_tau    (final_tau),
    .final_rate   (final_rate),
    .final_drift  (final_drift),
    .final_locked (final_locked)
  );

  // result link
  result_link u_result_link (
    .clk       (clk_core),
    .rst       (core_rst[UNIT_RESULT]),
    .rst_port  (core_rst_port[UNIT_RESULT]),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .push_last (push_last),
    .full      (full),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_last  (res_last),
    .res_ready (res_ready)
  );

endmodule
