module reset_tree #(
  parameter int UNITS    = 1,
  parameter int BRANCHES = 1
) (
  input  logic             clk,
  input  logic             rst_sync,
  output logic [UNITS-1:0] rst,
  output logic [UNITS-1:0] rst_port
);

  logic                rst_root;
  logic [BRANCHES-1:0] rst_branch;

  always_ff @(posedge clk) begin
    rst_root <= rst_sync;
  end

  always_ff @(posedge clk) begin
    rst_branch <= {BRANCHES{rst_root}};
  end

  // leaves are grouped in order, so neighbouring units share a branch
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      rst[unit] <= rst_branch[unit * BRANCHES / UNITS];
    end
  end

  // Port stages enter reset with the synchronizer and leave with the leaf. Every stage in between is included,
  // because a pin pulse that no edge samples low releases the synchronizer before the leaf asserts.
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      rst_port[unit] = rst_sync | rst_root | rst_branch[unit * BRANCHES / UNITS] | rst[unit];
    end
  end

endmodule
