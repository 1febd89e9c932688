module capture_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [3:0]  write_bank,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic [3:0]  read_bank,
  input  logic [7:0]  read_row,
  output logic        collision,
  output logic [63:0] read_data
);

  localparam int BANKS = 10;

  // collision and retry
  logic       retry_valid;
  logic [3:0] retry_bank;
  logic [7:0] retry_row;

  assign collision = write_valid && read_valid && write_bank == read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= collision;
    end
  end

  always_ff @(posedge clk) begin
    retry_bank <= read_bank;
    retry_row <= read_row;
  end

  // a retry never meets a new feed read, because feed reads are two region cycles apart
  logic       serve_valid;
  logic [3:0] serve_bank;
  logic [7:0] serve_row;

  assign serve_valid = retry_valid || (read_valid && !collision);
  assign serve_bank = retry_valid ? retry_bank : read_bank;
  assign serve_row = retry_valid ? retry_row : read_row;

  // banks, with the selects beyond the last bank reading zero
  logic [63:0] bank_data [16];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = write_valid && write_bank == 4'(bank);
    assign read_hit = serve_valid && serve_bank == 4'(bank);

    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (write_hit || read_hit),
      .we    (write_hit),
      .addr  (write_hit ? write_row : serve_row),
      .wdata (write_data),
      .rdata (bank_data[bank])
    );
  end

  for (genvar bank = BANKS; bank < 16; bank++) begin : g_no_bank
    assign bank_data[bank] = 64'd0;
  end

  // bank mux
  // The select is registered once per byte of the word, so that no copy drives more than eight bits of the
  // ten-way mux.
  localparam int SLICES = 8;

  logic       select_valid;
  logic [3:0] select_bank [SLICES];
  logic       mux_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= serve_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      select_bank[slice] <= serve_bank;
    end
  end

  clock_gate u_mux_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gclk        (mux_clk)
  );

  always_ff @(posedge mux_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      read_data[8*slice +: 8] <= bank_data[select_bank[slice]][8*slice +: 8];
    end
  end

endmodule
