module score_accumulator #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ahead_valid,
  input  logic [23:0] ahead_tag,
  input  logic        m_valid,
  input  logic [31:0] m_value,
  input  logic [23:0] m_tag,
  output logic        search_valid,
  output logic [31:0] search_score,
  output logic [10:0] search_offset,
  output logic [2:0]  search_bin,
  output logic        search_done
);

  // read at cycle t, sum registered at t + 2, written at t + 3
  localparam int LATENCY = 3;
  localparam int WORDS   = LANES * 8;
  localparam int TAIL    = WORDS - LATENCY;

  logic        ahead_first;
  logic        ahead_parity;
  logic [7:0]  ahead_index;

  logic [1:0]  read_request;
  logic [7:0]  read_index;
  logic        read_bank;
  logic        data_bank;
  logic [31:0] old_value;

  logic [31:0] bypass [LATENCY];
  logic [LATENCY-1:0] bypass_write;
  logic [LATENCY-1:0] bypass_gclk;

  logic [7:0]  m_index;
  logic        m_first;
  logic [31:0] addend;

  logic        sum_valid;
  logic [31:0] sum;
  logic [23:0] sum_tag;
  logic [7:0]  sum_index;
  logic        sum_final;
  logic        sum_parity;
  logic        sum_tail;

  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [31:0] bank_rdata [2];

  // bank read for every pass after the first of a group
  assign ahead_first  = ahead_tag[21];
  assign ahead_parity = ahead_tag[20];
  assign ahead_index  = ahead_tag[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request <= '0;
    end else begin
      read_request[0] <= ahead_valid && !ahead_first && ahead_parity && (ahead_index < 8'(TAIL));
      read_request[1] <= ahead_valid && !ahead_first && !ahead_parity && (ahead_index < 8'(TAIL));
    end
  end

  always_ff @(posedge clk) begin
    read_index <= ahead_index;
    read_bank  <= !ahead_parity;
    data_bank  <= read_bank;
    old_value  <= data_bank ? bank_rdata[1] : bank_rdata[0];
  end

  // add, taking the tail of the pass from the bypass
  assign m_index = m_tag[7:0];
  assign m_first = m_tag[21];

  always_comb begin
    addend = old_value;
    if (m_first) begin
      addend = '0;
    end else begin
      for (int n = 0; n < LATENCY; n++) begin
        if (m_index == 8'(TAIL + n)) begin
          addend = bypass[n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum     <= addend + m_value;
    sum_tag <= m_tag;
  end

  assign sum_index  = sum_tag[7:0];
  assign sum_parity = sum_tag[20];
  assign sum_final  = sum_tag[22];
  assign sum_tail   = sum_index >= 8'(TAIL);

  // write back, or hand the final burst to the search
  for (genvar n = 0; n < LATENCY; n++) begin : g_bypass
    assign bypass_write[n] = sum_valid && !sum_final && (sum_index == 8'(TAIL + n));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bypass_write[n]),
      .test_enable (scan_en),
      .gclk        (bypass_gclk[n])
    );

    logic [31:0] entry;

    always_ff @(posedge bypass_gclk[n]) begin
      entry <= sum;
    end

    assign bypass[n] = entry;
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_we[bank]   = sum_valid && !sum_final && !sum_tail && (sum_parity == 1'(bank));
      bank_ce[bank]   = bank_we[bank] || read_request[bank];
      bank_addr[bank] = bank_we[bank] ? sum_index : read_index;
    end
  end

  sram_256x32 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (sum),
    .rdata (bank_rdata[0])
  );

  sram_256x32 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (sum),
    .rdata (bank_rdata[1])
  );

  assign search_valid  = sum_valid && sum_final && sum_tag[19];
  assign search_score  = sum;
  assign search_offset = sum_tag[18:8];
  assign search_bin    = sum_tag[2:0];
  assign search_done   = sum_valid && sum_final && sum_tag[23] && (sum_index == 8'(WORDS - 1));

endmodule
