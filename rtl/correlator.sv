module correlator #(
  parameter int LANES = 32
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [LANES/4-1:0]  group_clk,
  input  logic [LANES/4-1:0]  group_enable,
  input  logic                drain_clk,
  input  logic                drain_enable,
  input  logic [15:0]         main_sample,
  input  logic [15:0]         shadow_sample,
  input  logic                chain_load,
  input  logic                shadow_shift,
  input  logic                segment_start,
  input  logic                dump_valid,
  input  logic [7:0]          dump_group,
  input  logic [1:0]          dump_burst,
  input  logic [2:0]          dump_seg,
  input  logic                dump_last,
  input  logic [24*LANES-1:0] taps,
  output logic                part_valid,
  output logic [17:0]         part_i,
  output logic [17:0]         part_q,
  output logic [5:0]          part_lane,
  output logic [2:0]          part_seg,
  output logic [7:0]          part_group,
  output logic [1:0]          part_burst,
  output logic                part_last
);

  localparam int GROUPS = LANES / 4;

  logic [15:0] chain [LANES+1];
  logic [15:0] shadow [LANES+1];
  logic [35:0] drain [LANES+1];
  logic        drain_valid [LANES+1];

  assign chain[LANES] = main_sample;
  assign shadow[LANES] = shadow_sample;
  assign drain[LANES] = '0;
  assign drain_valid[LANES] = 1'b0;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_chain_load;
    logic group_shadow_shift;
    logic group_segment_start;
    logic group_dump_valid;
    logic shadow_clk;

    // local copies of the lane controls
    always_ff @(posedge group_clk[group]) begin
      if (rst) begin
        group_chain_load <= 1'b0;
        group_shadow_shift <= 1'b0;
        group_segment_start <= 1'b0;
        group_dump_valid <= 1'b0;
      end else begin
        group_chain_load <= chain_load;
        group_shadow_shift <= shadow_shift;
        group_segment_start <= segment_start;
        group_dump_valid <= dump_valid;
      end
    end

    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (group_enable[group] && group_shadow_shift),
      .test_enable (scan_en),
      .gclk        (shadow_clk)
    );

    for (genvar member = 0; member < 4; member++) begin : g_lane
      localparam int LANE = 4 * group + member;

      // Every lane takes its own copies of the group's segment start, one for each half of an accumulator and one
      // for the drain stage, so that the start reaches the accumulator adds from a nearby register of small fanout.
      logic [4:0] lane_segment_start;

      always_ff @(posedge group_clk[group]) begin
        if (rst) begin
          lane_segment_start <= '0;
        end else begin
          lane_segment_start <= {5{group_segment_start}};
        end
      end

      lane u_lane (
        .clk            (group_clk[group]),
        .shadow_clk     (shadow_clk),
        .rst            (rst),
        .chain_load     (group_chain_load),
        .segment_start  (lane_segment_start),
        .dump_valid     (group_dump_valid),
        .chain_in       (chain[LANE+1]),
        .shadow_in      (shadow[LANE+1]),
        .tap            (taps[24*LANE +: 24]),
        .drain_in       (drain[LANE+1]),
        .drain_valid_in (drain_valid[LANE+1]),
        .chain          (chain[LANE]),
        .shadow         (shadow[LANE]),
        .drain          (drain[LANE]),
        .drain_valid    (drain_valid[LANE])
      );
    end
  end

  // drain tags: lane l leaves lane 0 in the l-th region cycle after its dump
  logic       drain_dump_ahead;
  logic       drain_dump;
  logic [5:0] drain_lane;
  logic [7:0] drain_group;
  logic [1:0] drain_burst;
  logic [2:0] drain_seg;
  logic       drain_last;

  always_ff @(posedge drain_clk) begin
    if (rst) begin
      drain_dump_ahead <= 1'b0;
      drain_dump <= 1'b0;
    end else begin
      drain_dump_ahead <= segment_start;
      drain_dump <= drain_dump_ahead;
    end
  end

  always_ff @(posedge drain_clk) begin
    if (drain_dump) begin
      drain_lane <= 6'd0;
      drain_group <= dump_group;
      drain_burst <= dump_burst;
      drain_seg <= dump_seg;
      drain_last <= dump_last;
    end else begin
      drain_lane <= drain_lane + 6'd1;
    end
  end

  // output stage on the free clock, one partial per region cycle at most
  logic deliver;
  logic part_clk;

  assign deliver = drain_valid[0] && drain_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= deliver;
    end
  end

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (deliver),
    .test_enable (scan_en),
    .gclk        (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_i <= drain[0][17:0];
    part_q <= drain[0][35:18];
    part_lane <= drain_lane;
    part_seg <= drain_seg;
    part_group <= drain_group;
    part_burst <= drain_burst;
    part_last <= drain_last && drain_lane == 6'(LANES - 1);
  end

endmodule
