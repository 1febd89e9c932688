module replica_store #(
  parameter int LANES   = 32,
  parameter int TAP_LAG = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                replica_clk,
  input  logic [LANES/4-1:0]  group_clk,
  input  logic                run_start,
  input  logic [1:0]          run_replica,
  input  logic                run_busy,
  input  logic                rep_req,
  input  logic                rep_we,
  input  logic [7:0]          rep_addr,
  input  logic [31:0]         rep_wdata,
  output logic                rep_ack,
  output logic [31:0]         rep_rdata,
  output logic [24*LANES-1:0] taps
);

  localparam int GROUPS = LANES / 4;
  localparam int COLUMNS = (GROUPS + 1) / 2;

  // register port access while idle
  logic        rep_pending;
  logic        rep_pending_we;
  logic [7:0]  rep_pending_addr;
  logic [31:0] rep_pending_wdata;
  logic        rep_request_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_pending <= 1'b0;
    end else begin
      rep_pending <= rep_req;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (rep_req),
    .test_enable (scan_en),
    .gclk        (rep_request_clk)
  );

  always_ff @(posedge rep_request_clk) begin
    rep_pending_we <= rep_we;
    rep_pending_addr <= rep_addr;
    rep_pending_wdata <= rep_wdata;
  end

  // tap address counter, started so that tap n reaches the lanes in pass cycle n
  logic [1:0] replica;
  logic [7:0] tap_address;

  always_ff @(posedge replica_clk) begin
    if (run_start) begin
      replica <= run_replica;
      tap_address <= 8'(-TAP_LAG);
    end else begin
      tap_address <= tap_address + 8'd1;
    end
  end

  // the macro runs on the region clock so that its output holds across a frozen edge
  logic [31:0] replica_data;

  sram_256x32 u_sram (
    .clk   (replica_clk),
    .ce    (run_busy || rep_pending),
    .we    (!run_busy && rep_pending && rep_pending_we),
    .addr  (run_busy ? tap_address : rep_pending_addr),
    .wdata (rep_pending_wdata),
    .rdata (replica_data)
  );

  logic rep_data_ready;
  logic rep_read_ready;
  logic rep_answer_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_data_ready <= 1'b0;
      rep_read_ready <= 1'b0;
      rep_ack <= 1'b0;
    end else begin
      rep_data_ready <= rep_pending;
      rep_read_ready <= rep_pending && !rep_pending_we;
      rep_ack <= rep_data_ready;
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (rep_read_ready),
    .test_enable (scan_en),
    .gclk        (rep_answer_clk)
  );

  always_ff @(posedge rep_answer_clk) begin
    rep_rdata <= replica_data;
  end

  // radix-4 recoding of a 4-bit tap into two digits, each as one, two and negate
  function automatic logic [5:0] recode(input logic [3:0] tap);
    logic [2:0] low;
    logic [2:0] high;
    low = {tap[1], tap[1] && !tap[0], tap[0]};
    high = {tap[3], (tap[3] && !tap[2] && !tap[1]) || (!tap[3] && tap[2] && tap[1]), tap[2] ^ tap[1]};
    return {high, low};
  endfunction

  // broadcast: macro, columns, lane groups, lanes
  logic [7:0] broadcast_stage1;
  logic [7:0] column_tap [COLUMNS];

  always_ff @(posedge replica_clk) begin
    broadcast_stage1 <= replica_data[8*replica +: 8];
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [7:0] broadcast_stage2;

    always_ff @(posedge replica_clk) begin
      broadcast_stage2 <= broadcast_stage1;
    end

    assign column_tap[column] = broadcast_stage2;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [7:0] broadcast_stage3;

    always_ff @(posedge group_clk[group]) begin
      broadcast_stage3 <= column_tap[group / 2];
    end

    // The last stage carries the tap recoded, which takes the recoding out of the lanes' product stage. It holds
    // one copy of the recoded part for each of the four products (ii, qi, qq, iq), to keep the fanout of each bit
    // within one product.
    for (genvar member = 0; member < 4; member++) begin : g_member
      logic [23:0] broadcast_stage4;

      always_ff @(posedge group_clk[group]) begin
        broadcast_stage4 <= {{2{recode(broadcast_stage3[7:4])}}, {2{recode(broadcast_stage3[3:0])}}};
      end

      assign taps[24*(4*group + member) +: 24] = broadcast_stage4;
    end
  end

endmodule
