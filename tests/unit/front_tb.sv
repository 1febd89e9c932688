`timescale 1ns / 1ps

module front_tb;

  parameter int LANES = 32;

  // pass cycle c of the correlator is slot cycle c + 8, used only to classify the frozen edges
  localparam int CHAIN_LEAD = 8;
  localparam int TIMELINE = 1 << 16;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rst_port = 1'b1;
  logic        cap_tvalid = 1'b0;
  logic [31:0] cap_tdata = '0;
  logic        cap_tlast = 1'b0;
  logic        cap_arm = 1'b0;
  logic [11:0] cap_base = '0;
  logic [11:0] cap_words = '0;
  logic        cap_armed;
  logic [11:0] cap_written;
  logic [31:0] cap_dropped;
  logic        run_start = 1'b0;
  logic [7:0]  run_groups = '0;
  logic [2:0]  run_bursts = '0;
  logic [1:0]  run_burst_first = '0;
  logic [10:0] run_base = '0;
  logic [11:0] run_window = '0;
  logic [23:0] run_freq = '0;
  logic [1:0]  run_replica = '0;
  logic [47:0] burst_base = '0;
  logic        run_busy;
  logic        stall_clear = 1'b0;
  logic [31:0] stall_count;
  logic        part_valid;
  logic [17:0] part_i;
  logic [17:0] part_q;
  logic [5:0]  part_lane;
  logic [2:0]  part_seg;
  logic [7:0]  part_group;
  logic [1:0]  part_burst;
  logic        part_last;
  logic        rep_req = 1'b0;
  logic        rep_we = 1'b0;
  logic [7:0]  rep_addr = '0;
  logic [31:0] rep_wdata = '0;
  logic        rep_ack;
  logic [31:0] rep_rdata;

  always #1 clk = !clk;

  front #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .rst_port        (rst_port),
    .scan_en         (1'b0),
    .cap_tvalid      (cap_tvalid),
    .cap_tdata       (cap_tdata),
    .cap_tlast       (cap_tlast),
    .cap_arm         (cap_arm),
    .cap_base        (cap_base),
    .cap_words       (cap_words),
    .cap_armed       (cap_armed),
    .cap_written     (cap_written),
    .cap_dropped     (cap_dropped),
    .run_start       (run_start),
    .run_groups      (run_groups),
    .run_bursts      (run_bursts),
    .run_burst_first (run_burst_first),
    .run_base        (run_base),
    .run_window      (run_window),
    .run_freq        (run_freq),
    .run_replica     (run_replica),
    .burst_base      (burst_base),
    .run_busy        (run_busy),
    .stall_clear     (stall_clear),
    .stall_count     (stall_count),
    .part_valid      (part_valid),
    .part_i          (part_i),
    .part_q          (part_q),
    .part_lane       (part_lane),
    .part_seg        (part_seg),
    .part_group      (part_group),
    .part_burst      (part_burst),
    .part_last       (part_last),
    .rep_req         (rep_req),
    .rep_we          (rep_we),
    .rep_addr        (rep_addr),
    .rep_wdata       (rep_wdata),
    .rep_ack         (rep_ack),
    .rep_rdata       (rep_rdata)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // arithmetic of the specification

  function automatic int asr(input longint value, input int shift);
    return int'(value >>> shift);
  endfunction

  function automatic int sat8(input int value);
    return value > 127 ? 127 : (value < -128 ? -128 : value);
  endfunction

  function automatic int rhe(input longint value, input int shift);
    longint quotient;
    longint remainder;
    quotient = value >>> shift;
    remainder = value - (quotient << shift);
    if (remainder > (longint'(1) << (shift - 1))) begin
      return int'(quotient + 1);
    end else if (remainder == (longint'(1) << (shift - 1))) begin
      return int'(quotient + (quotient & 1));
    end
    return int'(quotient);
  endfunction

  function automatic int capture_round(input int sample);
    return sample >= 0 ? sat8(asr(sample + 8, 4)) : sat8(asr(sample + 7, 4));
  endfunction

  int sine_values [1024];

  initial begin
    for (int angle = 0; angle < 1024; angle++) begin
      real exact;
      int  rounded;
      exact = 512.0 * $sin(2.0 * 3.14159265358979323846 * angle / 1024.0);
      rounded = exact >= 0.0 ? int'($floor(exact + 0.5)) : -int'($floor(-exact + 0.5));
      sine_values[angle] = rounded > 511 ? 511 : (rounded < -511 ? -511 : rounded);
    end
  end

  function automatic int signed_byte(input logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed_nibble(input logic [3:0] value);
    return int'($signed(value));
  endfunction

  // capture buffer contents as the bench wrote them
  logic [63:0] buffer_model [2560];

  // replica memory as written, and the copy the reference uses
  logic [31:0] replica_model [256];
  logic [31:0] replica_reference [256];

  // run configuration
  typedef struct {
    int groups;
    int bursts;
    int first;
    int base;
    int window;
    int freq;
    int replica;
    int slot_base [4];
  } run_config_t;

  run_config_t config_now;

  function automatic int slot_words(input run_config_t config_value);
    return (config_value.window + 258) / 4;
  endfunction

  int saturations;

  function automatic void derotated(input run_config_t config_value, input int slot, input int index,
                                    output int y_i, output int y_q);
    logic [63:0] word;
    int          x_i;
    int          x_q;
    longint      phase;
    int          angle;
    int          sine;
    int          cosine;
    y_i = 0;
    y_q = 0;
    if (index >= config_value.window + 255) begin
      return;
    end
    word = buffer_model[config_value.slot_base[slot] + index / 4];
    x_i = signed_byte(word[16*(index%4) +: 8]);
    x_q = signed_byte(word[16*(index%4) + 8 +: 8]);
    phase = (longint'(config_value.freq) * index) % (longint'(1) << 24);
    angle = int'(phase >> 14);
    sine = sine_values[angle];
    cosine = sine_values[(angle + 256) % 1024];
    y_i = rhe(longint'(x_i) * cosine + longint'(x_q) * sine, 9);
    y_q = rhe(longint'(x_q) * cosine - longint'(x_i) * sine, 9);
    if (y_i != sat8(y_i) || y_q != sat8(y_q)) begin
      saturations++;
    end
    y_i = sat8(y_i);
    y_q = sat8(y_q);
  endfunction

  // expected partials, keyed by {group, burst, seg, lane}
  int expected_i [int];
  int expected_q [int];

  function automatic int part_key(input int group, input int burst, input int seg, input int lane);
    return ((group * 4 + burst) * 8 + seg) * 64 + lane;
  endfunction

  task automatic build_reference(input run_config_t config_value);
    int y_i [4096];
    int y_q [4096];
    expected_i.delete();
    expected_q.delete();
    saturations = 0;
    for (int group = 0; group < config_value.groups; group++) begin
      for (int burst = 0; burst < config_value.bursts; burst++) begin
        int slot;
        int base;
        slot = (config_value.first + burst) % 4;
        base = config_value.base + group * LANES;
        for (int index = base; index < base + LANES + 256; index++) begin
          derotated(config_value, slot, index, y_i[index], y_q[index]);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          for (int seg = 0; seg < 8; seg++) begin
            int acc_i;
            int acc_q;
            acc_i = 0;
            acc_q = 0;
            for (int n = 32 * seg; n < 32 * seg + 32; n++) begin
              logic [7:0] tap;
              int         c_i;
              int         c_q;
              int         m;
              tap = replica_reference[n][8*config_value.replica +: 8];
              c_i = signed_nibble(tap[3:0]);
              c_q = signed_nibble(tap[7:4]);
              m = base + lane + n;
              acc_i += y_i[m] * c_i + y_q[m] * c_q;
              acc_q += y_q[m] * c_i - y_i[m] * c_q;
            end
            expected_i[part_key(group, burst, seg, lane)] = acc_i;
            expected_q[part_key(group, burst, seg, lane)] = acc_q;
          end
        end
      end
    end
  endtask

  // region timeline and read schedule of the interface document

  logic collecting = 1'b0;
  int   start_cycle;
  int   region_at [TIMELINE];
  bit   suppressed [TIMELINE];
  int   write_bank_at [TIMELINE];
  bit   planned_stall [TIMELINE];
  int   collisions;
  int   passes;

  typedef struct {
    bit  exists;
    bit  made;
    bit  main;
    int  slot_cycle;
    int  word;
  } feed_read_t;

  function automatic feed_read_t read_of_region(input run_config_t config_value, input int region_cycle);
    feed_read_t read;
    int         slot;
    int         n;
    int         pass;
    int         index;
    int         group;
    int         burst;
    read.exists = 0;
    read.made = 0;
    read.main = 0;
    read.slot_cycle = 0;
    read.word = 0;
    slot = region_cycle / 256 - 1;
    n = region_cycle % 256;
    read.slot_cycle = n;
    if (n % 4 == 0 && slot >= 0 && slot <= passes - 1) begin
      pass = slot;
      group = pass / config_value.bursts;
      burst = pass % config_value.bursts;
      index = (config_value.base + group * LANES + LANES) / 4 + n / 4;
      read.exists = 1;
      read.main = 1;
    end else if (n % 4 == 2 && n / 4 < LANES / 4 && slot + 1 <= passes - 1) begin
      pass = slot + 1;
      group = pass / config_value.bursts;
      burst = pass % config_value.bursts;
      index = (config_value.base + group * LANES) / 4 + n / 4;
      read.exists = 1;
    end
    if (read.exists) begin
      read.made = index < slot_words(config_value);
      read.word = config_value.slot_base[(config_value.first + burst) % 4] + index;
    end
    return read;
  endfunction

  // monitor: every clk cycle of a run, from its region cycle 0
  int kind_main;
  int kind_shadow;
  int kind_slot_first;
  int kind_slot_last;
  int kind_first_tap;
  int kind_last_tap;
  int kind_drain;
  int kind_after_retry;
  int part_seen_at [TIMELINE];

  always @(negedge clk) begin
    if (collecting && cycle >= start_cycle && cycle - start_cycle + 3 < TIMELINE) begin
      int         offset;
      int         region;
      feed_read_t read;
      bit         presented;
      bit         collided;
      offset = cycle - start_cycle;
      region = offset == 0 ? 0 : region_at[offset - 1] + (suppressed[offset] ? 0 : 1);
      region_at[offset] = region;
      read = read_of_region(config_now, region);
      presented = read.made && !suppressed[offset + 1];
      collided = presented && write_bank_at[offset] == read.word % 10;

      if (presented != dut.read_valid) begin
        fail($sformatf("feed read presence %0d, expected %0d at region cycle %0d", dut.read_valid, presented, region));
      end else if (presented && (dut.read_bank != 4'(read.word % 10) || dut.read_row != 8'(read.word / 10))) begin
        fail($sformatf("feed read of word %0d at region cycle %0d went to bank %0d row %0d", read.word, region,
                       dut.read_bank, dut.read_row));
      end
      if (collided != dut.collision) begin
        fail($sformatf("collision %0d, expected %0d at region cycle %0d", dut.collision, collided, region));
      end

      if (presented && offset >= 3 && suppressed[offset]) begin
        kind_after_retry++;
      end
      if (collided) begin
        int pass_cycle;
        collisions++;
        suppressed[offset + 3] = 1;
        if (read.main) begin
          kind_main++;
        end else begin
          kind_shadow++;
        end
        if (read.slot_cycle == 0 || (!read.main && read.slot_cycle == 2)) begin
          kind_slot_first++;
        end
        if (read.slot_cycle == 252 || (!read.main && read.slot_cycle == LANES - 2)) begin
          kind_slot_last++;
        end
        // the stretched region cycle is r + 2
        pass_cycle = (read.slot_cycle + 2 - CHAIN_LEAD + 256) % 256;
        if (pass_cycle == 0) begin
          kind_first_tap++;
        end
        if (pass_cycle == 254) begin
          kind_last_tap++;
        end
      end
      if (part_valid) begin
        part_seen_at[offset] = 1;
      end
    end
  end

  // partial collection
  int received_i [int];
  int received_q [int];
  int part_count;
  int last_count;
  int last_part_cycle;

  always @(negedge clk) begin
    if (collecting && part_valid) begin
      int key;
      key = part_key(part_group, part_burst, part_seg, part_lane);
      if (received_i.exists(key)) begin
        fail($sformatf("partial g%0d b%0d s%0d l%0d delivered twice", part_group, part_burst, part_seg, part_lane));
      end
      received_i[key] = int'($signed(part_i));
      received_q[key] = int'($signed(part_q));
      part_count++;
      if (part_last) begin
        last_count++;
        last_part_cycle = cycle;
      end
    end
  end

  // stimulus helpers, all driven after the falling edge

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic rep_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] answer);
    rep_req = 1'b1;
    rep_we = write;
    rep_addr = 8'(address);
    rep_wdata = data;
    @(negedge clk);
    rep_req = 1'b0;
    rep_we = 1'b0;
    rep_wdata = 'x;
    while (!rep_ack) begin
      @(negedge clk);
    end
    answer = rep_rdata;
    @(negedge clk);
  endtask

  task automatic arm(input int base, input int words);
    cap_base = 12'(base);
    cap_words = 12'(words);
    idle(4);
    cap_arm = 1'b1;
    @(negedge clk);
    cap_arm = 1'b0;
  endtask

  function automatic logic [31:0] beat_data(input int sample_i, input int sample_q);
    logic [31:0] data;
    data = $urandom;
    data[11:0] = 12'(sample_i);
    data[27:16] = 12'(sample_q);
    return data;
  endfunction

  function automatic int random_sample();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0) begin
      return 2047;
    end else if (choice == 1) begin
      return -2048;
    end else if (choice == 2) begin
      return $urandom_range(0, 1) ? 2040 + $urandom_range(0, 7) : -2041 - $urandom_range(0, 7);
    end
    return $urandom_range(0, 4095) - 2048;
  endfunction

  // fill a burst slot through the capture port, with idle gaps, ending early with tlast if asked
  task automatic capture_slot(input int base, input int words, input int beats_with_last);
    int beats;
    int samples [4];
    int position;
    int word;
    beats = beats_with_last > 0 ? beats_with_last : 4 * words;
    arm(base, words);
    position = 0;
    word = 0;
    for (int beat = 0; beat < beats; beat++) begin
      int sample_i;
      int sample_q;
      bit last;
      sample_i = random_sample();
      sample_q = random_sample();
      last = beats_with_last > 0 && beat == beats - 1;
      while ($urandom_range(0, 3) == 0) begin
        @(negedge clk);
      end
      cap_tvalid = 1'b1;
      cap_tdata = beat_data(sample_i, sample_q);
      cap_tlast = last;
      @(negedge clk);
      cap_tvalid = 1'b0;
      cap_tlast = 1'b0;
      samples[position] = (capture_round(sample_q) & 255) * 256 + (capture_round(sample_i) & 255);
      position++;
      if (position == 4 || last) begin
        logic [63:0] packed_word;
        packed_word = '0;
        for (int k = 0; k < position; k++) begin
          packed_word[16*k +: 16] = 16'(samples[k]);
        end
        buffer_model[base + word] = packed_word;
        word++;
        position = 0;
      end
    end
    idle(4);
    if (cap_armed) begin
      fail("capture slot still armed after its last word");
    end
    if (int'(cap_written) != word) begin
      fail($sformatf("cap_written %0d, expected %0d", cap_written, word));
    end
  endtask

  // collision aiming during a run

  int  aim_mode;
  bit  debug_aim = $test$plusargs("debug_aim");
  int  aim_base;
  int  aim_word;

  function automatic bit target_matches(input feed_read_t read, input int target);
    case (target)
      0: return read.main && read.slot_cycle == 0;
      1: return read.main && read.slot_cycle == 252;
      2: return !read.main && read.slot_cycle == 2;
      3: return !read.main && read.slot_cycle == LANES - 2;
      4: return read.main && read.slot_cycle == (CHAIN_LEAD + 254 - 2) % 256;
      5: return !read.main && read.slot_cycle == CHAIN_LEAD - 2;
      default: return 1;
    endcase
  endfunction

  // looking ahead from cycle now, whose own region cycle the monitor may not have stored yet, with the
  // stalls of the words already aimed but not yet written
  function automatic bit stalled(input int offset);
    return suppressed[offset] || planned_stall[offset];
  endfunction

  function automatic int region_after(input int now, input int when);
    int known;
    int look_region;
    known = now - 1 - start_cycle;
    look_region = known < 0 ? 0 : region_at[known];
    for (int offset = (known < 0 ? 1 : known + 1); offset <= when - start_cycle; offset++) begin
      if (!stalled(offset)) begin
        look_region++;
      end
    end
    return look_region;
  endfunction

  // the first matching read that the capture bank can still be stepped to, at five cycles a word
  function automatic int find_read(input int now, input int target, input int next_bank, output int bank);
    bank = -1;
    for (int when = now + 7; when < now + 1200 && when - start_cycle + 3 < TIMELINE; when++) begin
      feed_read_t read;
      int         steps;
      read = read_of_region(config_now, region_after(now, when));
      steps = (read.word % 10 - next_bank + 10) % 10;
      if (read.made && !stalled(when - start_cycle + 1) && target_matches(read, target) &&
          when >= now + 7 + 5 * steps) begin
        bank = read.word % 10;
        return when;
      end
    end
    return -1;
  endfunction

  function automatic bit read_presented_at(input int now, input int when);
    return read_of_region(config_now, region_after(now, when)).made && !stalled(when - start_cycle + 1);
  endfunction

  // four beats, the last sampled two cycles before the write is presented
  task automatic send_word_at(input int write_cycle);
    while (cycle < write_cycle - 6) begin
      @(negedge clk);
    end
    for (int beat = 0; beat < 4; beat++) begin
      cap_tvalid = 1'b1;
      cap_tdata = beat_data(random_sample(), random_sample());
      cap_tlast = 1'b0;
      @(negedge clk);
    end
    cap_tvalid = 1'b0;
    aim_word++;
  endtask

  // mode 0 aims at the six kinds of read in turn, mode 1 at whichever read comes first
  task automatic aim_collisions();
    int target;
    int misses;
    target = aim_mode == 0 ? 0 : 6;
    misses = 0;
    while (run_busy && misses < 6) begin
      int when;
      int bank;
      int now;
      now = cycle;
      when = find_read(now, target, (aim_base + aim_word) % 10, bank);
      if (debug_aim) begin
        $display("aim now %0d target %0d when %0d bank %0d next %0d", now, target, when, bank, (aim_base + aim_word) % 10);
      end
      if (when < 0) begin
        misses = aim_mode == 0 ? misses + 1 : 6;
        target = aim_mode == 0 ? (target + 1) % 6 : 6;
      end else if (bank == (aim_base + aim_word) % 10) begin
        misses = 0;
        write_bank_at[when - start_cycle] = bank;
        planned_stall[when - start_cycle + 3] = 1;
        send_word_at(when);
        target = aim_mode == 0 ? (target + 1) % 6 : 6;
      end else begin
        // step the capture bank on with a word aimed at any read of its bank if one comes soon enough to keep
        // the target in reach, else with a word in a cycle without a read
        int spare;
        int spare_bank;
        int steps;
        steps = (bank - (aim_base + aim_word) % 10 + 10) % 10;
        spare = find_read(now, 6, (aim_base + aim_word) % 10, spare_bank);
        if (spare >= 0 && spare_bank == (aim_base + aim_word) % 10 && when + 1 >= spare + 5 + 5 * (steps - 1)) begin
          write_bank_at[spare - start_cycle] = spare_bank;
          planned_stall[spare - start_cycle + 3] = 1;
        end else begin
          spare = now + 7;
          while (read_presented_at(now, spare)) begin
            spare++;
          end
          write_bank_at[spare - start_cycle] = (aim_base + aim_word) % 10;
        end
        send_word_at(spare);
      end
    end
  endtask

  // one run, with its partials checked against the reference
  task automatic run_once(input run_config_t config_value, input bit aim, input int mode, output int length,
                          output int stalls);
    config_now = config_value;
    passes = config_value.groups * config_value.bursts;
    build_reference(config_value);
    received_i.delete();
    received_q.delete();
    part_count = 0;
    last_count = 0;
    collisions = 0;
    kind_main = 0;
    kind_shadow = 0;
    kind_slot_first = 0;
    kind_slot_last = 0;
    kind_first_tap = 0;
    kind_last_tap = 0;
    kind_drain = 0;
    kind_after_retry = 0;
    for (int i = 0; i < TIMELINE; i++) begin
      suppressed[i] = 0;
      planned_stall[i] = 0;
      write_bank_at[i] = -1;
      part_seen_at[i] = 0;
    end

    run_groups = 8'(config_value.groups);
    run_bursts = 3'(config_value.bursts);
    run_burst_first = 2'(config_value.first);
    run_base = 11'(config_value.base);
    run_window = 12'(config_value.window);
    run_freq = 24'(config_value.freq);
    run_replica = 2'(config_value.replica);
    for (int slot = 0; slot < 4; slot++) begin
      burst_base[12*slot +: 12] = 12'(config_value.slot_base[slot]);
    end
    stall_clear = 1'b1;
    idle(8);
    stall_clear = 1'b0;

    run_start = 1'b1;
    start_cycle = cycle + 1;
    collecting = 1'b1;
    @(negedge clk);
    run_start = 1'b0;
    run_groups = 'x;
    run_bursts = 'x;
    run_burst_first = 'x;
    run_base = 'x;
    run_window = 'x;
    run_freq = 'x;
    run_replica = 'x;

    if (aim) begin
      aim_mode = mode;
      aim_collisions();
    end
    while (run_busy) begin
      @(negedge clk);
    end
    length = cycle - start_cycle;
    idle(40);
    collecting = 1'b0;
    stalls = int'(stall_count);

    for (int offset = 2; offset + 4 < TIMELINE; offset++) begin
      if (suppressed[offset] && part_seen_at[offset - 2] && part_seen_at[offset + 1]) begin
        kind_drain++;
      end
    end

    if (part_count != passes * 8 * LANES) begin
      fail($sformatf("%0d partials, expected %0d", part_count, passes * 8 * LANES));
    end
    if (last_count != 1 || last_part_cycle != start_cycle + length - 1) begin
      fail($sformatf("part_last seen %0d times, last at cycle %0d, busy fell after cycle %0d", last_count,
                     last_part_cycle, start_cycle + length - 1));
    end
    foreach (expected_i[key]) begin
      if (!received_i.exists(key)) begin
        fail($sformatf("partial %0d missing", key));
      end else if (received_i[key] != expected_i[key] || received_q[key] != expected_q[key]) begin
        fail($sformatf("partial g%0d b%0d s%0d l%0d is (%0d, %0d), expected (%0d, %0d)", key / 2048, key / 512 % 4,
                       key / 64 % 8, key % 64, received_i[key], received_q[key], expected_i[key], expected_q[key]));
      end
    end
    if (stalls != collisions) begin
      fail($sformatf("stall_count %0d, the bench counted %0d collisions", stalls, collisions));
    end
    $display("run: groups %0d bursts %0d first %0d base %0d window %0d freq 0x%06x, %0d partials, %0d cycles, %0d stalls, %0d saturated rotations",
             config_value.groups, config_value.bursts, config_value.first, config_value.base, config_value.window,
             config_value.freq, part_count, length, stalls, saturations);
    if (aim) begin
      $display("  collisions: main %0d shadow %0d slot-first %0d slot-last %0d first-tap %0d last-tap %0d in-drain %0d",
               kind_main, kind_shadow, kind_slot_first, kind_slot_last, kind_first_tap, kind_last_tap, kind_drain);
      $display("  reads presented two cycles after a retry: %0d", kind_after_retry);
    end
  endtask

  // test sequence

  initial begin
    run_config_t acquisition;
    run_config_t tracking;
    run_config_t wide;
    int          length_plain;
    int          length_aimed;
    int          stalls;
    int          flip_tap;
    logic [31:0] answer;

    for (int word = 0; word < 2560; word++) begin
      buffer_model[word] = 'x;
    end

    idle(6);
    rst_port = 1'b0;
    rst = 1'b0;
    idle(4);

    // beats while nothing is armed are dropped and counted
    for (int beat = 0; beat < 3; beat++) begin
      cap_tvalid = 1'b1;
      cap_tdata = beat_data(random_sample(), random_sample());
      @(negedge clk);
    end
    cap_tvalid = 1'b0;
    idle(3);
    if (cap_dropped != 32'd3) begin
      fail($sformatf("cap_dropped %0d after three idle beats", cap_dropped));
    end

    // replica memory
    for (int tap = 0; tap < 256; tap++) begin
      replica_model[tap] = $urandom;
      rep_access(1'b1, tap, replica_model[tap], answer);
    end
    for (int tap = 0; tap < 256; tap += 37) begin
      rep_access(1'b0, tap, 'x, answer);
      if (answer !== replica_model[tap]) begin
        fail($sformatf("replica tap %0d reads 0x%08x, wrote 0x%08x", tap, answer, replica_model[tap]));
      end
    end
    replica_reference = replica_model;
    if ($value$plusargs("flip_tap=%d", flip_tap)) begin
      replica_reference[flip_tap][8*2] = !replica_reference[flip_tap][8*2];
      $display("reference tap %0d of replica 2 flipped", flip_tap);
    end

    // burst slots, two of them closed early by tlast in their last word
    acquisition.groups = 2;
    acquisition.bursts = 2;
    acquisition.first = 0;
    acquisition.base = 0;
    acquisition.window = 2 * LANES - 14;
    acquisition.freq = 24'h2c3a15;
    acquisition.replica = 2;
    acquisition.slot_base[0] = 3;
    acquisition.slot_base[1] = 200;
    acquisition.slot_base[2] = 1500;
    acquisition.slot_base[3] = 2100;
    wide.groups = 3;
    wide.bursts = 4;
    wide.first = 0;
    wide.base = 0;
    wide.window = 3 * LANES - 5;
    wide.freq = 24'h7d1e4b;
    wide.replica = 1;
    wide.slot_base[0] = 3;
    wide.slot_base[1] = 400;
    wide.slot_base[2] = 600;
    wide.slot_base[3] = 800;
    capture_slot(wide.slot_base[0], slot_words(wide), 0);
    capture_slot(acquisition.slot_base[1], slot_words(acquisition), 4 * slot_words(acquisition) - 2);
    capture_slot(wide.slot_base[1], slot_words(wide), 0);
    capture_slot(wide.slot_base[2], slot_words(wide), 0);
    capture_slot(wide.slot_base[3], slot_words(wide), 4 * slot_words(wide) - 1);

    // a collision-free run sets the reference length
    run_once(acquisition, 1'b0, 0, length_plain, stalls);
    if (stalls != 0) begin
      fail("stalls in a run without capture traffic");
    end

    // the same run with capture writes aimed at its reads
    aim_base = 1000;
    aim_word = 0;
    arm(aim_base, 1400);
    run_once(acquisition, 1'b1, 0, length_aimed, stalls);
    if (stalls == 0) begin
      fail("no collision was made");
    end
    if (length_aimed != length_plain + stalls) begin
      fail($sformatf("aimed run took %0d cycles, %0d plus %0d stalls expected", length_aimed, length_plain, stalls));
    end
    run_once(acquisition, 1'b1, 1, length_aimed, stalls);
    if (length_aimed != length_plain + stalls) begin
      fail($sformatf("dense run took %0d cycles, %0d plus %0d stalls expected", length_aimed, length_plain, stalls));
    end

    // four bursts over three groups, plain and aimed
    run_once(wide, 1'b0, 0, length_plain, stalls);
    run_once(wide, 1'b1, 0, length_aimed, stalls);
    if (length_aimed != length_plain + stalls) begin
      fail($sformatf("aimed run took %0d cycles, %0d plus %0d stalls expected", length_aimed, length_plain, stalls));
    end

    // one pass at a base inside the window, as a tracking iteration runs it
    tracking = acquisition;
    tracking.groups = 1;
    tracking.bursts = 1;
    tracking.first = 1;
    tracking.base = 12;
    tracking.freq = 24'hf10203;
    tracking.replica = 2;
    run_once(tracking, 1'b1, 1, length_aimed, stalls);

    cap_tvalid = 1'b1;
    cap_tlast = 1'b1;
    @(negedge clk);
    cap_tvalid = 1'b0;
    cap_tlast = 1'b0;
    idle(4);
    if (cap_armed) begin
      fail("tlast did not end the capture");
    end

    if (errors == 0) begin
      $display("PASS front_tb LANES=%0d", LANES);
      $finish;
    end else begin
      $display("FAIL front_tb LANES=%0d: %0d errors", LANES, errors);
      $fatal(1);
    end
  end

  initial begin
    #2000000;
    $display("FAIL front_tb: timeout");
    $fatal(1);
  end

endmodule
