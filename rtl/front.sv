module front #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,
  input  logic        cap_tvalid,
  input  logic [31:0] cap_tdata,
  input  logic        cap_tlast,
  input  logic        cap_arm,
  input  logic [11:0] cap_base,
  input  logic [11:0] cap_words,
  output logic        cap_armed,
  output logic [11:0] cap_written,
  output logic [31:0] cap_dropped,
  input  logic        run_start,
  input  logic [7:0]  run_groups,
  input  logic [2:0]  run_bursts,
  input  logic [1:0]  run_burst_first,
  input  logic [10:0] run_base,
  input  logic [11:0] run_window,
  input  logic [23:0] run_freq,
  input  logic [1:0]  run_replica,
  input  logic [47:0] burst_base,
  output logic        run_busy,
  input  logic        stall_clear,
  output logic [31:0] stall_count,
  output logic        part_valid,
  output logic [17:0] part_i,
  output logic [17:0] part_q,
  output logic [5:0]  part_lane,
  output logic [2:0]  part_seg,
  output logic [7:0]  part_group,
  output logic [1:0]  part_burst,
  output logic        part_last,
  input  logic        rep_req,
  input  logic        rep_we,
  input  logic [7:0]  rep_addr,
  input  logic [31:0] rep_wdata,
  output logic        rep_ack,
  output logic [31:0] rep_rdata
);

  localparam int GROUPS = LANES / 4;
  localparam int FEED_COPY = GROUPS;
  localparam int REPLICA_COPY = GROUPS + 1;
  localparam int DRAIN_COPY = GROUPS + 2;
  // pass cycle c is slot cycle c + 8, and a tap is read five region cycles before the lanes use it
  localparam int TAP_LAG = 3;

  // capture
  logic        write_valid;
  logic [3:0]  write_bank;
  logic [7:0]  write_row;
  logic [63:0] write_data;

  capture u_capture (
    .clk         (clk),
    .rst         (rst),
    .rst_port    (rst_port),
    .scan_en     (scan_en),
    .cap_tvalid  (cap_tvalid),
    .cap_tdata   (cap_tdata),
    .cap_tlast   (cap_tlast),
    .cap_arm     (cap_arm),
    .cap_base    (cap_base),
    .cap_words   (cap_words),
    .cap_armed   (cap_armed),
    .cap_written (cap_written),
    .cap_dropped (cap_dropped),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .write_data  (write_data)
  );

  // capture buffer
  logic        read_valid;
  logic [3:0]  read_bank;
  logic [7:0]  read_row;
  logic [63:0] read_data;
  logic        collision;

  capture_buffer u_capture_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_row    (read_row),
    .collision   (collision),
    .read_data   (read_data)
  );

  // freeze of the correlator region
  logic [GROUPS+2:0] region_enable;
  logic [GROUPS+2:0] region_clk;

  stall_tree #(
    .LANES (LANES)
  ) u_stall_tree (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .collision     (collision),
    .stall_clear   (stall_clear),
    .stall_count   (stall_count),
    .region_enable (region_enable),
    .region_clk    (region_clk)
  );

  // lane feed
  logic [15:0] main_sample;
  logic [15:0] shadow_sample;
  logic        chain_load;
  logic        shadow_shift;
  logic        segment_start;
  logic        dump_valid;
  logic [7:0]  dump_group;
  logic [1:0]  dump_burst;
  logic [2:0]  dump_seg;
  logic        dump_last;

  lane_feed #(
    .LANES (LANES)
  ) u_lane_feed (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .feed_clk        (region_clk[FEED_COPY]),
    .feed_enable     (region_enable[FEED_COPY]),
    .run_start       (run_start),
    .run_groups      (run_groups),
    .run_bursts      (run_bursts),
    .run_burst_first (run_burst_first),
    .run_base        (run_base),
    .run_window      (run_window),
    .run_freq        (run_freq),
    .burst_base      (burst_base),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .read_data       (read_data),
    .main_sample     (main_sample),
    .shadow_sample   (shadow_sample),
    .chain_load      (chain_load),
    .shadow_shift    (shadow_shift),
    .segment_start   (segment_start),
    .dump_valid      (dump_valid),
    .dump_group      (dump_group),
    .dump_burst      (dump_burst),
    .dump_seg        (dump_seg),
    .dump_last       (dump_last)
  );

  // replica store
  logic [24*LANES-1:0] taps;

  replica_store #(
    .LANES   (LANES),
    .TAP_LAG (TAP_LAG)
  ) u_replica_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .replica_clk (region_clk[REPLICA_COPY]),
    .group_clk   (region_clk[GROUPS-1:0]),
    .run_start   (run_start),
    .run_replica (run_replica),
    .run_busy    (run_busy),
    .rep_req     (rep_req),
    .rep_we      (rep_we),
    .rep_addr    (rep_addr),
    .rep_wdata   (rep_wdata),
    .rep_ack     (rep_ack),
    .rep_rdata   (rep_rdata),
    .taps        (taps)
  );

  // lanes and drain
  correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .group_clk     (region_clk[GROUPS-1:0]),
    .group_enable  (region_enable[GROUPS-1:0]),
    .drain_clk     (region_clk[DRAIN_COPY]),
    .drain_enable  (region_enable[DRAIN_COPY]),
    .main_sample   (main_sample),
    .shadow_sample (shadow_sample),
    .chain_load    (chain_load),
    .shadow_shift  (shadow_shift),
    .segment_start (segment_start),
    .dump_valid    (dump_valid),
    .dump_group    (dump_group),
    .dump_burst    (dump_burst),
    .dump_seg      (dump_seg),
    .dump_last     (dump_last),
    .taps          (taps),
    .part_valid    (part_valid),
    .part_i        (part_i),
    .part_q        (part_q),
    .part_lane     (part_lane),
    .part_seg      (part_seg),
    .part_group    (part_group),
    .part_burst    (part_burst),
    .part_last     (part_last)
  );

  // busy until the last partial of the run has been delivered
  always_ff @(posedge clk) begin
    if (rst) begin
      run_busy <= 1'b0;
    end else if (run_start) begin
      run_busy <= 1'b1;
    end else if (part_valid && part_last) begin
      run_busy <= 1'b0;
    end
  end

endmodule
