`timescale 1ns/1ps
module capture_driver
  import ivanhoe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  output logic        cap_tvalid,
  output logic [31:0] cap_tdata,
  output logic        cap_tlast
);

  typedef enum int {AIM_OFF, AIM_COLLIDE, AIM_PAST_SLOT} aim_mode_t;

  typedef struct packed {
    bit valid;
    bit past_end;
    bit shadow;
    int k;
    int pass;
    int word;
    int bank;
  } feed_read_t;

  // queued beats
  logic [31:0] queue_data[$];
  bit          queue_last[$];
  int          queue_gap[$];
  int          gap_count = 0;

  // capture slot as the bench expects it
  bit     slot_armed = 1'b0;
  int     slot_next = 0;
  int     slot_left = 0;
  int     slot_fill = 0;
  int     slot_written = 0;

  // acquisition geometry
  int lanes = 32;
  int bursts = 1;
  int window = 1;
  int passes = 1;
  int words_per_slot = 64;
  int burst_base[4] = '{0, 576, 1152, 1728};

  // region timeline
  longint cycle = 0;
  bit     feed_expected = 1'b0;
  bit     feed_started = 1'b0;
  bit     feed_done = 1'b0;
  longint start_cycle = 0;
  int     region = 0;
  bit     collided[8] = '{default: 1'b0};
  int     write_bank[8] = '{default: -1};
  int     retry_bank = -1;

  // collision record
  int     stalls = 0;
  int     past_slot_hits = 0;
  int     writes_in_feed = 0;
  int     main_hits[64] = '{default: 0};
  int     shadow_hits[8] = '{default: 0};
  longint last_collision = 0;
  longint longest_gap = 0;
  longint feed_first_main = 0;
  longint feed_last_read = 0;

  aim_mode_t aim = AIM_OFF;
  int        aim_patience = 80;
  longint    last_write = 0;

  initial begin
    cap_tvalid = 1'b0;
    cap_tdata  = '0;
    cap_tlast  = 1'b0;
  end

  task automatic push_beat(input logic [31:0] data, input bit last, input int gap);
    queue_data.push_back(data);
    queue_last.push_back(last);
    queue_gap.push_back(gap);
  endtask

  function automatic bit queue_empty();
    return queue_data.size() == 0;
  endfunction

  function automatic void arm_slot(input int base, input int words);
    slot_armed = 1'b1;
    slot_next = base;
    slot_left = words;
    slot_fill = 0;
    slot_written = 0;
  endfunction

  function automatic void expect_feed(input int lane_count, input int burst_count, input int window_size,
                                      input int base0, input int base1, input int base2, input int base3);
    lanes = lane_count;
    bursts = burst_count;
    window = window_size;
    passes = ((window + lanes - 1) / lanes) * bursts;
    words_per_slot = slot_words(window);
    burst_base = '{base0, base1, base2, base3};
    feed_expected = 1'b1;
    feed_started = 1'b0;
    feed_done = 1'b0;
    region = 0;
    stalls = 0;
    past_slot_hits = 0;
    writes_in_feed = 0;
    main_hits = '{default: 0};
    shadow_hits = '{default: 0};
    longest_gap = 0;
    last_collision = 0;
    feed_first_main = 0;
    feed_last_read = 0;
  endfunction

  function automatic int ring(input longint t);
    return int'(t & 7);
  endfunction

  // feed read schedule
  function automatic feed_read_t read_at(input int r);
    feed_read_t rd;
    int slot;
    int n;
    int index;
    rd = '0;
    slot = r / 256 - 1;
    n = r % 256;
    if (slot >= passes) return rd;
    if (n % 4 == 0 && slot >= 0) begin
      rd.pass = slot;
      rd.k = n / 4;
      index = ((rd.pass / bursts) * lanes + lanes) / 4 + rd.k;
    end else if (n % 4 == 2 && (n - 2) / 4 < lanes / 4 && slot + 1 <= passes - 1) begin
      rd.pass = slot + 1;
      rd.k = (n - 2) / 4;
      rd.shadow = 1'b1;
      index = ((rd.pass / bursts) * lanes) / 4 + rd.k;
    end else begin
      return rd;
    end
    rd.valid = 1'b1;
    rd.past_end = index >= words_per_slot;
    rd.word = burst_base[rd.pass % bursts] + index;
    rd.bank = rd.word % BANKS;
    return rd;
  endfunction

  function automatic bit hits(input feed_read_t rd, input int bank);
    return bank >= 0 && rd.valid && !rd.past_end && rd.bank == bank;
  endfunction

  // one clk_core cycle of the region, with t = start_cycle for region cycle 0
  function automatic void step_region(input longint t);
    feed_read_t rd;
    int wbank;
    bit hit;
    longint since;
    if (t != start_cycle && !collided[ring(t - 3)]) region++;
    rd = '0;
    if (!collided[ring(t - 2)]) rd = read_at(region);
    wbank = write_bank[ring(t)];
    if (wbank >= 0 && collided[ring(t - 1)] && wbank == retry_bank) begin
      bench_fail($sformatf("capture stimulus: write in cycle %0d meets a retried read", t - start_cycle));
    end
    hit = hits(rd, wbank);
    collided[ring(t)] = hit;
    if (rd.valid && rd.past_end && wbank >= 0 && rd.bank == wbank) past_slot_hits++;
    if (rd.valid && !rd.past_end) begin
      if (!rd.shadow && feed_first_main == 0) feed_first_main = t;
      feed_last_read = t;
    end
    if (wbank >= 0 && !feed_done) writes_in_feed++;
    if (hit) begin
      stalls++;
      retry_bank = wbank;
      if (rd.shadow) shadow_hits[rd.k]++;
      else main_hits[rd.k]++;
      if (feed_first_main != 0) begin
        since = t - (last_collision > feed_first_main ? last_collision : feed_first_main);
        if (since > longest_gap) longest_gap = since;
      end
      last_collision = t;
    end
    if (region >= 256 * (passes + 1)) feed_done = 1'b1;
  endfunction

  // the read that a write completed on the coming edge would meet
  int aim_region = 0;

  function automatic feed_read_t aim_target();
    feed_read_t none;
    feed_read_t rd1;
    int r1;
    int r2;
    int r3;
    bit c1;
    none = '0;
    if (!feed_started || feed_done) return none;
    r1 = region + (collided[ring(cycle - 2)] ? 0 : 1);
    rd1 = '0;
    if (!collided[ring(cycle - 1)]) rd1 = read_at(r1);
    c1 = hits(rd1, write_bank[ring(cycle + 1)]);
    r2 = r1 + (collided[ring(cycle - 1)] ? 0 : 1);
    r3 = r2 + (collided[ring(cycle)] ? 0 : 1);
    aim_region = r3;
    if (r3 >= 256 * (passes + 1) - 4) return none;
    if (c1) return none;
    return read_at(r3);
  endfunction

  // bank of the first read past the slot end in the next pass that has such reads, or -1
  function automatic int steer_bank(input int r);
    int slot;
    int n;
    int first;
    int run_start;
    slot = r / 256 - 1;
    n = r % 256;
    for (int p = slot < 0 ? 0 : slot; p < passes; p++) begin
      first = ((p / bursts) * lanes + lanes) / 4;
      if (first + 63 < words_per_slot) continue;
      run_start = first >= words_per_slot ? 0 : words_per_slot - first;
      if (p == slot && n > 4 * run_start) continue;
      return (burst_base[p % bursts] + first + run_start) % BANKS;
    end
    return -1;
  endfunction

  // Past the slot end, a write is made where a read past the end would meet it. Ahead of such reads
  // the capture steps its next word to their first bank, after using up a nearly full slot so that
  // the re-arm is done in time, and elsewhere it writes about once in 64 cycles. No write is made
  // where a real read meets it.
  function automatic bit accept_target(input feed_read_t rd, input int target_region);
    int fewest;
    int wanted;
    int slot;
    if (aim == AIM_PAST_SLOT) begin
      if (rd.valid && rd.bank == slot_next % BANKS) return rd.past_end;
      wanted = steer_bank(target_region);
      slot = target_region / 256 - 1;
      if (wanted < 0 || slot < passes - bursts - 1) return cycle - last_write >= 64;
      if (slot == passes - bursts - 1 && target_region % 256 < 128 && slot_left < 40) return 1'b1;
      return slot_next % BANKS != wanted;
    end
    if (!rd.valid || rd.bank != slot_next % BANKS) return 1'b0;
    if (rd.past_end) return 1'b0;
    if (last_collision != 0 && cycle + 3 - last_collision >= longint'(aim_patience)) return 1'b1;
    fewest = 1 << 30;
    if (rd.shadow) begin
      for (int k = 0; k < lanes / 4; k++) if (shadow_hits[k] < fewest) fewest = shadow_hits[k];
      return shadow_hits[rd.k] <= fewest;
    end
    for (int k = 0; k < 64; k++) if (main_hits[k] < fewest) fewest = main_hits[k];
    return main_hits[rd.k] <= fewest;
  endfunction

  // edge bookkeeping
  always @(posedge clk) begin
    int wbank;
    cycle = cycle + 1;
    wbank = -1;
    if (!rst_n) begin
      slot_armed = 1'b0;
      slot_fill = 0;
      feed_expected = 1'b0;
      feed_started = 1'b0;
    end else if (cap_tvalid) begin
      if (slot_armed) begin
        slot_fill++;
        if (slot_fill == 4 || cap_tlast) begin
          wbank = slot_next % BANKS;
          slot_next++;
          slot_left--;
          slot_written++;
          slot_fill = 0;
          if (slot_left == 0 || cap_tlast) slot_armed = 1'b0;
        end
      end
    end
    write_bank[ring(cycle + 2)] = wbank;

    if (feed_expected && !feed_started && res_valid && res_data[63:60] == 4'h1) begin
      feed_started = 1'b1;
      start_cycle = cycle - 1;
      region = 0;
      collided[ring(cycle - 1)] = 1'b0;
      step_region(cycle - 1);
    end
    if (feed_started && !feed_done) begin
      step_region(cycle);
    end else if (!feed_started) begin
      collided[ring(cycle)] = 1'b0;
    end else begin
      collided[ring(cycle)] = 1'b0;
      if (wbank >= 0 && aim != AIM_OFF) begin
        bench_fail("capture stimulus: write after the feed ended");
      end
    end
  end

  // beats are driven on the falling edge, after the bookkeeping of the rising one
  always @(negedge clk) begin
    feed_read_t target;
    cap_tvalid <= 1'b0;
    cap_tlast  <= 1'b0;
    cap_tdata  <= $urandom;
    if (aim != AIM_OFF) begin
      if (slot_armed && !feed_done) begin
        if (slot_fill < 3) begin
          cap_tvalid <= 1'b1;
        end else begin
          target = aim_target();
          if (feed_started && accept_target(target, aim_region)) begin
            cap_tvalid <= 1'b1;
            last_write = cycle;
          end
        end
      end
    end else if (queue_data.size() > 0) begin
      if (gap_count < queue_gap[0]) begin
        gap_count++;
      end else begin
        cap_tvalid <= 1'b1;
        cap_tdata  <= queue_data.pop_front();
        cap_tlast  <= queue_last.pop_front();
        void'(queue_gap.pop_front());
        gap_count = 0;
      end
    end
  end

endmodule
