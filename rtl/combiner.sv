module combiner #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         part_valid,
  input  logic [17:0]  part_i,
  input  logic [17:0]  part_q,
  input  logic [5:0]   part_lane,
  input  logic [2:0]   part_seg,
  input  logic [7:0]   part_group,
  input  logic [1:0]   part_burst,
  input  logic         part_last,
  input  logic         acq_start,
  input  logic [11:0]  acq_window,
  input  logic [2:0]   acq_bursts,
  input  logic         track_mode,
  output logic         peaks_valid,
  output logic [127:0] peak_score,
  output logic [43:0]  peak_offset,
  output logic [11:0]  peak_bin
);

  logic        read_valid;
  logic [15:0] read_i;
  logic [15:0] read_q;
  logic [4:0]  read_lane;
  logic [2:0]  read_seg;
  logic [12:0] read_base;
  logic        read_first;
  logic        read_final;
  logic        read_parity;
  logic        read_run_last;

  logic        y_valid;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [23:0] y_tag;

  logic        ahead_valid;
  logic [23:0] ahead_tag;
  logic        m_valid;
  logic [31:0] m_value;
  logic [23:0] m_tag;

  logic        search_valid;
  logic [31:0] search_score;
  logic [10:0] search_offset;
  logic [2:0]  search_bin;
  logic        search_done;

  partial_store #(
    .LANES (LANES)
  ) u_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .part_valid    (part_valid),
    .part_i        (part_i),
    .part_q        (part_q),
    .part_lane     (part_lane),
    .part_seg      (part_seg),
    .part_group    (part_group),
    .part_burst    (part_burst),
    .part_last     (part_last),
    .acq_start     (acq_start),
    .acq_bursts    (acq_bursts),
    .track_mode    (track_mode),
    .read_valid    (read_valid),
    .read_i        (read_i),
    .read_q        (read_q),
    .read_lane     (read_lane),
    .read_seg      (read_seg),
    .read_base     (read_base),
    .read_first    (read_first),
    .read_final    (read_final),
    .read_parity   (read_parity),
    .read_run_last (read_run_last)
  );

  dft8 u_dft (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .window        (acq_window),
    .read_valid    (read_valid),
    .read_i        (read_i),
    .read_q        (read_q),
    .read_lane     (read_lane),
    .read_seg      (read_seg),
    .read_base     (read_base),
    .read_first    (read_first),
    .read_final    (read_final),
    .read_parity   (read_parity),
    .read_run_last (read_run_last),
    .y_valid       (y_valid),
    .y_i           (y_i),
    .y_q           (y_q),
    .y_tag         (y_tag)
  );

  magnitude u_magnitude (
    .clk         (clk),
    .rst         (rst),
    .y_valid     (y_valid),
    .y_i         (y_i),
    .y_q         (y_q),
    .y_tag       (y_tag),
    .ahead_valid (ahead_valid),
    .ahead_tag   (ahead_tag),
    .m_valid     (m_valid),
    .m_value     (m_value),
    .m_tag       (m_tag)
  );

  score_accumulator #(
    .LANES (LANES)
  ) u_score (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ahead_valid   (ahead_valid),
    .ahead_tag     (ahead_tag),
    .m_valid       (m_valid),
    .m_value       (m_value),
    .m_tag         (m_tag),
    .search_valid  (search_valid),
    .search_score  (search_score),
    .search_offset (search_offset),
    .search_bin    (search_bin),
    .search_done   (search_done)
  );

  peak_search u_peak (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clear         (acq_start),
    .search_valid  (search_valid),
    .search_score  (search_score),
    .search_offset (search_offset),
    .search_bin    (search_bin),
    .search_done   (search_done),
    .peaks_valid   (peaks_valid),
    .peak_score    (peak_score),
    .peak_offset   (peak_offset),
    .peak_bin      (peak_bin)
  );

endmodule
