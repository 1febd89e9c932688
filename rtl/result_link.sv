module result_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        full,

  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        res_ready
);

  // the output stage is one of the 16 beats, so the store behind it has 15 entries
  localparam int DEPTH   = 16;
  localparam int ENTRIES = DEPTH - 1;

  logic [64:0] store [DEPTH];
  logic [ENTRIES-1:0] store_clk;
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [3:0]  stored;
  logic [4:0]  beats;
  logic        take;
  logic        stage_free;
  logic        store_empty;
  logic        bypass;
  logic        store_write;
  logic        store_read;
  logic        stage_load;
  logic        stage_clk;
  logic [64:0] stage_next;

  assign take        = res_valid && res_ready;
  assign stage_free  = !res_valid || take;
  assign store_empty = stored == 4'd0;
  assign bypass      = push && stage_free && store_empty;
  assign store_write = push && !bypass;
  assign store_read  = stage_free && !store_empty;
  assign stage_load  = store_read || bypass;

  // occupancy
  // full ignores a beat leaving in the same cycle, so res_ready has no path into the sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      beats <= '0;
    end else begin
      beats <= beats + 5'(push) - 5'(take);
    end
  end

  assign full = beats == 5'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
    end else begin
      if (store_write) begin
        write_index <= write_index == 4'(ENTRIES - 1) ? 4'd0 : write_index + 4'd1;
      end
      if (store_read) begin
        read_index <= read_index == 4'(ENTRIES - 1) ? 4'd0 : read_index + 4'd1;
      end
      stored <= stored + 4'(store_write) - 4'(store_read);
    end
  end

  // store entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_write && write_index == 4'(entry)),
      .test_enable (scan_en),
      .gclk        (store_clk[entry])
    );

    logic [64:0] entry_data;

    always_ff @(posedge store_clk[entry]) begin
      entry_data <= {push_last, push_data};
    end

    assign store[entry] = entry_data;
  end

  // the read index never reaches the spare slot, which reads as zero
  assign store[ENTRIES] = 65'd0;

  // output stage
  assign stage_next = bypass ? {push_last, push_data} : store[read_index];

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    res_data <= stage_next[63:0];
  end

  // valid and last are the control levels of the port, so they alone are reset
  always_ff @(posedge clk) begin
    if (rst_port) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else if (stage_free) begin
      res_valid <= stage_load;
      if (stage_load) begin
        res_last <= stage_next[64];
      end
    end
  end

endmodule
