module partial_store #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        part_valid,
  input  logic [17:0] part_i,
  input  logic [17:0] part_q,
  input  logic [5:0]  part_lane,
  input  logic [2:0]  part_seg,
  input  logic [7:0]  part_group,
  input  logic [1:0]  part_burst,
  input  logic        part_last,
  input  logic        acq_start,
  input  logic [2:0]  acq_bursts,
  input  logic        track_mode,
  output logic        read_valid,
  output logic [15:0] read_i,
  output logic [15:0] read_q,
  output logic [4:0]  read_lane,
  output logic [2:0]  read_seg,
  output logic [12:0] read_base,
  output logic        read_first,
  output logic        read_final,
  output logic        read_parity,
  output logic        read_run_last
);

  localparam int WORDS = LANES * 8;

  logic        in_valid;
  logic [17:0] in_i;
  logic [17:0] in_q;
  logic [4:0]  in_lane;
  logic [2:0]  in_seg;
  logic [7:0]  in_group;
  logic [1:0]  in_burst;
  logic        in_last;

  logic [15:0] rounded_i;
  logic [15:0] rounded_q;

  logic [7:0]  write_count;
  logic        write_bank;
  logic        run_last_seen;

  logic        write_valid;
  logic        write_end;
  logic        write_target;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [12:0] write_base;
  logic [1:0]  write_burst;
  logic        write_run_last;

  logic        reader_active;
  logic [7:0]  reader_count;
  logic        reader_bank;
  logic        reader_start;
  logic [12:0] pass_base;
  logic [1:0]  pass_burst;
  logic        pass_run_last;
  logic        pass_gclk;

  logic        fetch_valid;
  logic        fetch_bank;
  logic [7:0]  fetch_count;
  logic [12:0] fetch_base;
  logic [1:0]  fetch_burst;
  logic        fetch_run_last;

  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [31:0] bank_rdata [2];
  logic [31:0] fetch_word;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= part_valid && !track_mode;
    end
  end

  always_ff @(posedge clk) begin
    in_i     <= part_i;
    in_q     <= part_q;
    in_lane  <= part_lane[4:0];
    in_seg   <= part_seg;
    in_group <= part_group;
    in_burst <= part_burst;
    in_last  <= part_last;
  end

  partial_round u_round_i (
    .sum     (in_i),
    .rounded (rounded_i)
  );

  partial_round u_round_q (
    .sum     (in_q),
    .rounded (rounded_q)
  );

  // pass boundary by count
  always_ff @(posedge clk) begin
    if (rst || acq_start) begin
      write_count   <= '0;
      write_bank    <= 1'b0;
      run_last_seen <= 1'b0;
    end else if (in_valid) begin
      if (write_count == 8'(WORDS - 1)) begin
        write_count   <= '0;
        write_bank    <= !write_bank;
        run_last_seen <= 1'b0;
      end else begin
        write_count   <= write_count + 8'd1;
        run_last_seen <= run_last_seen || in_last;
      end
    end
  end

  // bank write register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_end   <= 1'b0;
    end else begin
      write_valid <= in_valid;
      write_end   <= in_valid && (write_count == 8'(WORDS - 1));
    end
  end

  always_ff @(posedge clk) begin
    write_target   <= write_bank;
    write_addr     <= {in_lane, in_seg};
    write_data     <= {rounded_q, rounded_i};
    write_base     <= 13'(in_group * LANES);
    write_burst    <= in_burst;
    write_run_last <= run_last_seen || in_last;
  end

  // reader: starts in the cycle after the last write of a pass
  assign reader_start = write_valid && write_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_active <= 1'b0;
      reader_count  <= '0;
    end else if (reader_start) begin
      reader_active <= 1'b1;
      reader_count  <= '0;
    end else if (reader_active) begin
      reader_active <= reader_count != 8'(WORDS - 1);
      reader_count  <= reader_count + 8'd1;
    end
  end

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (reader_start),
    .test_enable (scan_en),
    .gclk        (pass_gclk)
  );

  always_ff @(posedge pass_gclk) begin
    reader_bank   <= write_target;
    pass_base     <= write_base;
    pass_burst    <= write_burst;
    pass_run_last <= write_run_last;
  end

  // bank ports
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_we[bank]   = write_valid && (write_target == 1'(bank));
      bank_ce[bank]   = bank_we[bank] || (reader_active && (reader_bank == 1'(bank)));
      bank_addr[bank] = bank_we[bank] ? write_addr : reader_count;
    end
  end

  sram_256x32 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  sram_256x32 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  // read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      fetch_valid <= reader_active;
      read_valid  <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank     <= reader_bank;
    fetch_count    <= reader_count;
    fetch_base     <= pass_base;
    fetch_burst    <= pass_burst;
    fetch_run_last <= pass_run_last;
  end

  assign fetch_word = fetch_bank ? bank_rdata[1] : bank_rdata[0];

  always_ff @(posedge clk) begin
    read_i        <= fetch_word[15:0];
    read_q        <= fetch_word[31:16];
    read_lane     <= fetch_count[7:3];
    read_seg      <= fetch_count[2:0];
    read_base     <= fetch_base;
    read_first    <= fetch_burst == 2'd0;
    read_final    <= {1'b0, fetch_burst} == acq_bursts - 3'd1;
    read_parity   <= fetch_burst[0];
    read_run_last <= fetch_run_last;
  end

endmodule
