module lane_feed #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        feed_clk,
  input  logic        feed_enable,
  input  logic        run_start,
  input  logic [7:0]  run_groups,
  input  logic [2:0]  run_bursts,
  input  logic [1:0]  run_burst_first,
  input  logic [10:0] run_base,
  input  logic [11:0] run_window,
  input  logic [23:0] run_freq,
  input  logic [47:0] burst_base,
  output logic        read_valid,
  output logic [3:0]  read_bank,
  output logic [7:0]  read_row,
  input  logic [63:0] read_data,
  output logic [15:0] main_sample,
  output logic [15:0] shadow_sample,
  output logic        chain_load,
  output logic        shadow_shift,
  output logic        segment_start,
  output logic        dump_valid,
  output logic [7:0]  dump_group,
  output logic [1:0]  dump_burst,
  output logic [2:0]  dump_seg,
  output logic        dump_last
);

  localparam int GROUP_WORDS = LANES / 4;
  localparam int DEROTATION_DEPTH = 5;
  // pass cycle c is slot cycle c + CHAIN_LEAD, shadow samples leave the derotator from slot cycle SHADOW_LEAD
  localparam int CHAIN_LEAD = DEROTATION_DEPTH + 3;
  localparam int SHADOW_LEAD = DEROTATION_DEPTH + 5;

  typedef struct packed {
    logic [3:0] bank;
    logic [8:0] row;
  } location_t;

  function automatic location_t add_location(input location_t left, input location_t right);
    logic [4:0] sum;
    logic       carry;
    sum = 5'(left.bank) + 5'(right.bank);
    carry = sum >= 5'd10;
    add_location.bank = carry ? 4'(sum - 5'd10) : sum[3:0];
    add_location.row = left.row + right.row + 9'(carry);
  endfunction

  function automatic location_t next_location(input location_t current);
    next_location.bank = (current.bank == 4'd9) ? 4'd0 : current.bank + 4'd1;
    next_location.row = (current.bank == 4'd9) ? current.row + 9'd1 : current.row;
  endfunction

  // word offsets below 512 in one stage, from 128a + 16c + d
  function automatic location_t split_offset(input logic [8:0] offset);
    logic [3:0] high_bank;
    logic [5:0] high_row;
    logic [3:0] middle_bank;
    logic [3:0] middle_row;
    logic [3:0] low_bank;
    logic [4:0] sum;
    logic [1:0] carry;
    case (offset[8:7])
      2'd0: begin
        high_bank = 4'd0;
        high_row = 6'd0;
      end
      2'd1: begin
        high_bank = 4'd8;
        high_row = 6'd12;
      end
      2'd2: begin
        high_bank = 4'd6;
        high_row = 6'd25;
      end
      default: begin
        high_bank = 4'd4;
        high_row = 6'd38;
      end
    endcase
    case (offset[6:4])
      3'd0: begin
        middle_bank = 4'd0;
        middle_row = 4'd0;
      end
      3'd1: begin
        middle_bank = 4'd6;
        middle_row = 4'd1;
      end
      3'd2: begin
        middle_bank = 4'd2;
        middle_row = 4'd3;
      end
      3'd3: begin
        middle_bank = 4'd8;
        middle_row = 4'd4;
      end
      3'd4: begin
        middle_bank = 4'd4;
        middle_row = 4'd6;
      end
      3'd5: begin
        middle_bank = 4'd0;
        middle_row = 4'd8;
      end
      3'd6: begin
        middle_bank = 4'd6;
        middle_row = 4'd9;
      end
      default: begin
        middle_bank = 4'd2;
        middle_row = 4'd11;
      end
    endcase
    low_bank = (offset[3:0] >= 4'd10) ? offset[3:0] - 4'd10 : offset[3:0];
    sum = 5'(high_bank) + 5'(middle_bank) + 5'(low_bank);
    if (sum >= 5'd20) begin
      carry = 2'd2;
      split_offset.bank = 4'(sum - 5'd20);
    end else if (sum >= 5'd10) begin
      carry = 2'd1;
      split_offset.bank = 4'(sum - 5'd10);
    end else begin
      carry = 2'd0;
      split_offset.bank = sum[3:0];
    end
    split_offset.row = 9'(high_row) + 9'(middle_row) + 9'(offset[3:0] >= 4'd10) + 9'(carry);
  endfunction

  // burst slot bases, split in turn; the bases are static while a run can start
  logic [1:0] split_select;
  logic [1:0] split_select_d1;
  logic [1:0] split_select_d2;
  logic [1:0] split_select_d3;
  location_t  split_result;
  location_t  slot_location [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      split_select <= 2'd0;
    end else begin
      split_select <= split_select + 2'd1;
    end
  end

  word_split u_slot_split (
    .clk  (clk),
    .word (burst_base[12*split_select +: 12]),
    .bank (split_result.bank),
    .row  (split_result.row)
  );

  always_ff @(posedge clk) begin
    split_select_d1 <= split_select;
    split_select_d2 <= split_select_d1;
    split_select_d3 <= split_select_d2;
    slot_location[split_select_d3] <= split_result;
  end

  // run parameters
  logic        run_clk;
  logic [7:0]  group_count;
  logic [2:0]  burst_count;
  logic [1:0]  burst_first;
  logic [8:0]  base_offset;
  logic [11:0] window;
  logic [23:0] freq;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (feed_enable && run_start),
    .test_enable (scan_en),
    .gclk        (run_clk)
  );

  always_ff @(posedge run_clk) begin
    group_count <= run_groups;
    burst_count <= run_bursts;
    burst_first <= run_burst_first;
    base_offset <= run_base[10:2];
    window <= run_window;
    freq <= run_freq;
  end

  // slot counter: region cycle 0 is slot -1 cycle 0
  logic [7:0] slot_cycle;
  logic       prologue;
  logic       starting;
  logic       boundary;

  always_ff @(posedge feed_clk) begin
    if (rst) begin
      slot_cycle <= 8'd0;
      prologue <= 1'b0;
    end else if (run_start) begin
      slot_cycle <= 8'd0;
      prologue <= 1'b1;
    end else begin
      slot_cycle <= slot_cycle + 8'd1;
      if (slot_cycle == 8'd255) begin
        prologue <= 1'b0;
      end
    end
  end

  assign starting = prologue && slot_cycle == 8'd0;
  assign boundary = slot_cycle == 8'd255;

  // run constants, derived in region cycle 0
  logic        setup_clk;
  logic [9:0]  slot_words;
  logic [9:0]  slot_words_less_one;
  logic [11:0] sample_limit;
  logic [23:0] freq_lanes;
  logic [7:0]  group_last;
  logic [1:0]  burst_last;

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (feed_enable && starting),
    .test_enable (scan_en),
    .gclk        (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    slot_words <= 10'((13'(window) + 13'd258) >> 2);
    slot_words_less_one <= 10'((13'(window) + 13'd254) >> 2);
    sample_limit <= window + 12'd255;
    freq_lanes <= 24'(freq * LANES);
    group_last <= group_count - 8'd1;
    burst_last <= 2'(burst_count - 3'd1);
  end

  // phase of the first shadow sample of pass 0, F * B mod 2^24 with B = 4 * base_offset
  logic [21:0] product_part [3];
  logic [21:0] product;

  always_ff @(posedge feed_clk) begin
    for (int part = 0; part < 3; part++) begin
      product_part[part] <= (base_offset[3*part] ? 22'(freq) << (3*part) : 22'd0)
                          + (base_offset[3*part+1] ? 22'(freq) << (3*part+1) : 22'd0)
                          + (base_offset[3*part+2] ? 22'(freq) << (3*part+2) : 22'd0);
    end
    product <= product_part[0] + product_part[1] + product_part[2];
  end

  // pass parameters: shadow pass q + 1, main pass q and the pass before, in feed slot q
  logic        pass_clk;
  logic        shadow_valid;
  logic [7:0]  shadow_group;
  logic [1:0]  shadow_burst;
  location_t   shadow_slot;
  location_t   shadow_offset;
  logic [9:0]  shadow_index;
  logic [23:0] shadow_phase;
  logic        shadow_last;
  logic        main_valid;
  logic [7:0]  main_group;
  logic [1:0]  main_burst;
  logic        main_last;
  logic [23:0] main_phase;
  logic [11:0] main_sample_start;
  logic        previous_valid;
  logic [7:0]  previous_group;
  logic [1:0]  previous_burst;
  logic        previous_last;
  location_t   main_next;
  logic [9:0]  main_next_index;
  logic        main_next_made;
  location_t   shadow_address;
  logic [1:0]  next_burst;
  logic        next_group;

  assign shadow_last = shadow_group == group_last && shadow_burst == burst_last;
  assign next_group = shadow_burst == burst_last;
  assign next_burst = next_group ? 2'd0 : shadow_burst + 2'd1;

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (feed_enable && (rst || run_start || boundary || slot_cycle < 8'd3)),
    .test_enable (scan_en),
    .gclk        (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      shadow_valid <= 1'b0;
      main_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else if (run_start) begin
      shadow_valid <= 1'b1;
      main_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else if (boundary) begin
      shadow_valid <= shadow_valid && !shadow_last;
      main_valid <= shadow_valid;
      previous_valid <= main_valid;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (run_start) begin
      shadow_group <= 8'd0;
      shadow_burst <= 2'd0;
      shadow_slot <= slot_location[run_burst_first];
      shadow_index <= 10'(run_base[10:2]);
    end else if (boundary) begin
      main_group <= shadow_group;
      main_burst <= shadow_burst;
      main_last <= shadow_last;
      main_phase <= shadow_phase + freq_lanes;
      main_sample_start <= {shadow_index, 2'b00} + 12'(LANES);
      previous_group <= main_group;
      previous_burst <= main_burst;
      previous_last <= main_last;
      shadow_burst <= next_burst;
      shadow_slot <= slot_location[burst_first + next_burst];
      if (next_group) begin
        shadow_group <= shadow_group + 8'd1;
        shadow_offset <= add_location(shadow_offset, location_t'{bank: 4'(GROUP_WORDS), row: 9'd0});
        shadow_index <= shadow_index + 10'(GROUP_WORDS);
        shadow_phase <= shadow_phase + freq_lanes;
      end
    end else if (starting) begin
      shadow_offset <= split_offset(base_offset);
    end else if (slot_cycle == 8'd2) begin
      if (prologue) begin
        shadow_phase <= {product, 2'b00};
      end
      main_next <= add_location(shadow_address, location_t'{bank: 4'(GROUP_WORDS), row: 9'd0});
      main_next_index <= shadow_index + 10'(GROUP_WORDS);
      main_next_made <= shadow_index + 10'(GROUP_WORDS) < slot_words;
    end
  end

  // read schedule: main words at slot cycles 4k, shadow words at 4k + 2 for k below LANES / 4
  logic [7:0] request_cycle;
  logic       main_turn;
  logic       shadow_turn;
  logic       request_made;
  location_t  request_location;
  location_t  main_address;
  logic [9:0] main_index;
  logic [9:0] shadow_word_index;
  logic       main_clk;
  logic       shadow_clk;
  logic       request_valid;
  location_t  request;

  assign request_cycle = slot_cycle + 8'd1;
  assign main_turn = request_cycle[1:0] == 2'd0;
  assign shadow_turn = request_cycle[1:0] == 2'd2 && request_cycle < 8'(LANES);

  always_comb begin
    request_made = 1'b0;
    request_location = next_location(main_address);
    if (main_turn) begin
      if (request_cycle == 8'd0) begin
        request_made = shadow_valid && main_next_made;
        request_location = main_next;
      end else begin
        request_made = main_valid && main_index < slot_words_less_one;
        request_location = next_location(main_address);
      end
    end else if (shadow_turn) begin
      if (request_cycle == 8'd2) begin
        request_made = shadow_valid && shadow_index < slot_words;
        request_location = add_location(shadow_slot, shadow_offset);
      end else begin
        request_made = shadow_valid && shadow_word_index < slot_words_less_one;
        request_location = next_location(shadow_address);
      end
    end
  end

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (feed_enable && main_turn),
    .test_enable (scan_en),
    .gclk        (main_clk)
  );

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (feed_enable && shadow_turn),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge main_clk) begin
    main_address <= request_location;
    main_index <= (request_cycle == 8'd0) ? main_next_index : main_index + 10'd1;
  end

  always_ff @(posedge shadow_clk) begin
    shadow_address <= request_location;
    shadow_word_index <= (request_cycle == 8'd2) ? shadow_index : shadow_word_index + 10'd1;
  end

  always_ff @(posedge feed_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= (main_turn || shadow_turn) && request_made;
    end
  end

  always_ff @(posedge feed_clk) begin
    request <= request_location;
  end

  // a read is presented in the last clk cycle of its region cycle
  assign read_valid = request_valid && feed_enable;
  assign read_bank = request.bank;
  assign read_row = request.row[7:0];

  // word buffers, loaded at region edge r + 3 for the read of region cycle r
  //
  // A collision delays the read data by one cycle and suppresses the one region edge before the load, and the
  // cycles on either side of a presented read hold no read that can collide, so the bank-mux register holds the
  // word in the cycle before region edge r + 3 whether the read collided or not.
  //
  // The alignment takes sample 0 of the word from the bank-mux register at that same edge, so the buffers hold
  // samples 1 to 3 only. Aligning one region cycle ahead of the buffer leaves room for the derotators' two-step
  // products without moving a read.
  logic         made_d1;
  logic         made_d2;
  logic         main_word_clk;
  logic         shadow_word_clk;
  logic [15:0]  first_sample;
  logic [63:16] main_word;
  logic [63:16] shadow_word;

  always_ff @(posedge feed_clk) begin
    if (rst) begin
      made_d1 <= 1'b0;
      made_d2 <= 1'b0;
    end else begin
      made_d1 <= request_valid;
      made_d2 <= made_d1;
    end
  end

  clock_gate u_main_word_gate (
    .clk         (clk),
    .enable      (feed_enable && slot_cycle[1:0] == 2'd2),
    .test_enable (scan_en),
    .gclk        (main_word_clk)
  );

  clock_gate u_shadow_word_gate (
    .clk         (clk),
    .enable      (feed_enable && slot_cycle[1:0] == 2'd0),
    .test_enable (scan_en),
    .gclk        (shadow_word_clk)
  );

  // words that are not read come in as zeros
  assign first_sample = made_d2 ? read_data[15:0] : 16'd0;

  always_ff @(posedge main_word_clk) begin
    main_word <= made_d2 ? read_data[63:16] : 48'd0;
  end

  always_ff @(posedge shadow_word_clk) begin
    shadow_word <= made_d2 ? read_data[63:16] : 48'd0;
  end

  // derotation, one path per chain
  derotator u_main_derotator (
    .clk         (feed_clk),
    .word        ({main_word, first_sample}),
    .select      (slot_cycle[1:0] + 2'd2),
    .first       (slot_cycle == 8'd2),
    .start_phase (main_phase),
    .start_index (main_sample_start),
    .freq        (freq),
    .limit       (sample_limit),
    .sample      (main_sample)
  );

  derotator u_shadow_derotator (
    .clk         (feed_clk),
    .word        ({shadow_word, first_sample}),
    .select      (slot_cycle[1:0]),
    .first       (slot_cycle == 8'd4),
    .start_phase (shadow_phase),
    .start_index ({shadow_index, 2'b00}),
    .freq        (freq),
    .limit       (sample_limit),
    .sample      (shadow_sample)
  );

  // lane controls, two region cycles ahead of the edge they act on
  // The segment start leads by three, because it passes a group copy and then a lane copy. A run start in between
  // restarts the slot count, so it must not let a start through.
  always_ff @(posedge feed_clk) begin
    if (rst) begin
      chain_load <= 1'b0;
      shadow_shift <= 1'b0;
      segment_start <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      chain_load <= slot_cycle == 8'(CHAIN_LEAD - 3);
      shadow_shift <= slot_cycle >= 8'(SHADOW_LEAD - 2) && slot_cycle < 8'(SHADOW_LEAD + LANES - 2);
      segment_start <= !run_start && slot_cycle[4:0] == 5'(CHAIN_LEAD - 1);
      if (slot_cycle[4:0] == 5'(CHAIN_LEAD)) begin
        dump_valid <= (slot_cycle[7:5] == 3'd0) ? previous_valid : main_valid;
      end
    end
  end

  // segment s - 1 of the main pass is dumped at pass cycle 32s + 3, segment 7 in the next pass
  always_ff @(posedge feed_clk) begin
    if (slot_cycle[4:0] == 5'(CHAIN_LEAD)) begin
      if (slot_cycle[7:5] == 3'd0) begin
        dump_group <= previous_group;
        dump_burst <= previous_burst;
        dump_seg <= 3'd7;
        dump_last <= previous_last;
      end else begin
        dump_group <= main_group;
        dump_burst <= main_burst;
        dump_seg <= slot_cycle[7:5] - 3'd1;
        dump_last <= 1'b0;
      end
    end
  end

endmodule
