module stall_tree #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               collision,
  input  logic               stall_clear,
  output logic [31:0]        stall_count,
  output logic [LANES/4+2:0] region_enable,
  output logic [LANES/4+2:0] region_clk
);

  // one copy per group of four lanes, then feed, replica and drain
  localparam int STALL_COPIES = LANES / 4 + 3;

  logic                    stall_decision;
  logic [STALL_COPIES-1:0] stall_region;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_decision <= 1'b0;
    end else begin
      stall_decision <= collision;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_region <= '0;
    end else begin
      stall_region <= {STALL_COPIES{stall_decision}};
    end
  end

  assign region_enable = ~stall_region;

  for (genvar copy = 0; copy < STALL_COPIES; copy++) begin : g_region_gate
    clock_gate u_region_gate (
      .clk         (clk),
      .enable      (region_enable[copy]),
      .test_enable (scan_en),
      .gclk        (region_clk[copy])
    );
  end

  // stall counter
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst || stall_clear || stall_decision),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || stall_clear) begin
      stall_count <= '0;
    end else begin
      stall_count <= stall_count + 32'd1;
    end
  end

endmodule
