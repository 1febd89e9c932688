`timescale 1ps / 1ps

module control_tb #(
  parameter int LANES = 32
);

  localparam logic [15:0] ID           = 16'h0000;
  localparam logic [15:0] CTRL         = 16'h0001;
  localparam logic [15:0] STATUS       = 16'h0002;
  localparam logic [15:0] ACQ_CFG      = 16'h0003;
  localparam logic [15:0] NCO_FREQ     = 16'h0004;
  localparam logic [15:0] BURST_BASE0  = 16'h0005;
  localparam logic [15:0] TRACK_GAIN   = 16'h0009;
  localparam logic [15:0] LOCK_THR     = 16'h000A;
  localparam logic [15:0] EXPECTED     = 16'h000B;
  localparam logic [15:0] CAP_BASE     = 16'h0010;
  localparam logic [15:0] CAP_WORDS    = 16'h0011;
  localparam logic [15:0] CAP_CTRL     = 16'h0012;
  localparam logic [15:0] CAP_STATUS   = 16'h0013;
  localparam logic [15:0] CAP_DROPPED  = 16'h0014;
  localparam logic [15:0] STALLS       = 16'h0018;
  localparam logic [15:0] BACKPRESSURE = 16'h0019;
  localparam logic [15:0] REPLICA      = 16'h0100;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        cap_tvalid = 1'b0;
  logic [31:0] cap_tdata = '0;
  logic        cap_tlast = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        res_ready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  int errors = 0;

  always #354 clk_core = !clk_core;
  always #2034 clk_cfg = !clk_cfg;

  ivanhoe_tre #(
    .LANES (LANES)
  ) dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .cap_tvalid (cap_tvalid),
    .cap_tdata  (cap_tdata),
    .cap_tlast  (cap_tlast),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_ready  (res_ready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_err    (cfg_err),
    .cfg_rdata  (cfg_rdata),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  function automatic void check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("%t ERROR: %s", $time, what);
    end
  endfunction

  // edge counters and monitors
  int core_edge = 0;
  int cfg_edge = 0;
  int executed = 0;
  int held_cycles = 0;
  int start_edge = -1;
  int aligned = 0;
  bit start_empty = 0;
  logic [63:0] beats [$];
  bit          lasts [$];
  logic        valid_before = 1'b0;
  logic        ready_before = 1'b0;
  logic [64:0] data_before;

  always @(posedge clk_core) begin
    core_edge++;
    if (dut.reg_req) begin
      executed++;
    end
    if (dut.u_sequencer.held) begin
      held_cycles++;
    end
    if (res_valid && res_ready) begin
      beats.push_back(res_data);
      lasts.push_back(res_last);
    end
    if (valid_before && !ready_before && rst_core_n) begin
      check(res_valid && {res_last, res_data} == data_before, "result beat changed while waiting");
    end
    valid_before = res_valid;
    ready_before = res_ready;
    data_before  = {res_last, res_data};

    // region cycle 0 of an acquisition against its start record
    if (start_empty && core_edge == start_edge + 1) begin
      check(res_valid && res_data[63:60] == 4'h1, "start record not valid in region cycle 0");
      aligned++;
      start_empty = 0;
    end
    if (dut.run_start) begin
      check(!dut.run_busy, "run_start while run_busy");
    end
    if (dut.run_start && dut.u_sequencer.tracking) begin
      check(dut.run_groups == 1 && dut.run_bursts == 1 && dut.track_mode, "tracking pass settings");
    end
    if (dut.run_start && !dut.u_sequencer.tracking) begin
      check(dut.push && dut.push_data[63:60] == 4'h1, "acquisition run_start without its start record");
      check(dut.run_groups == 8'((32'(dut.window) + LANES - 1) / LANES) && dut.run_base == 0
            && dut.run_burst_first == 0 && dut.run_bursts == dut.bursts,
            $sformatf("acquisition run with %0d groups over a window of %0d", dut.run_groups, dut.window));
      start_edge  = core_edge;
      start_empty = dut.u_result_link.beats == 0;
    end
  end

  always @(posedge clk_cfg) begin
    cfg_edge++;
  end

  // host side
  int access_cycles;

  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata, output logic err,
                        output logic [31:0] rdata);
    int first;
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    first = cfg_edge + 1;
    do @(negedge clk_cfg); while (!cfg_ack);
    access_cycles = cfg_edge - first;
    err   = cfg_err;
    rdata = cfg_rdata;
    cfg_req   = 1'b0;
    cfg_we    = 1'bx;
    cfg_addr  = 'x;
    cfg_wdata = 'x;
    do @(negedge clk_cfg); while (cfg_ack);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata, input bit refused = 0);
    logic        err;
    logic [31:0] rdata;
    access(1'b1, addr, wdata, err, rdata);
    check(err == refused, $sformatf("write %h <= %h: err %b, expected %b", addr, wdata, err, refused));
    check(rdata == 0, $sformatf("write %h: rdata %h", addr, rdata));
  endtask

  task automatic read(input logic [15:0] addr, input logic [31:0] expected, input bit refused = 0);
    logic        err;
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, err, rdata);
    check(err == refused, $sformatf("read %h: err %b, expected %b", addr, err, refused));
    check(rdata == (refused ? 32'd0 : expected), $sformatf("read %h: %h, expected %h", addr, rdata, expected));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] value);
    logic err;
    access(1'b0, addr, 32'd0, err, value);
    check(!err, $sformatf("read %h refused", addr));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    do read_value(STATUS, status); while (status[0]);
  endtask

  task automatic drain(input int count);
    int timeout = 0;
    while (beats.size() < count && timeout < 200000) begin
      @(posedge clk_core);
      timeout++;
    end
    check(beats.size() >= count, $sformatf("only %0d of %0d result beats", beats.size(), count));
  endtask

  // record checks
  int seq = 0;

  task automatic check_start_record(input logic [31:0] acq_cfg, input logic [23:0] freq);
    logic [63:0] beat;
    beat = beats.pop_front();
    check(lasts.pop_front(), "start record without res_last");
    check(beat == {4'h1, 8'(seq), acq_cfg[1:0], acq_cfg[3:2], acq_cfg[15:8], acq_cfg[27:16], 4'd0, freq},
          $sformatf("start record %h", beat));
    seq++;
  endtask

  task automatic check_result_record(input logic [31:0] stalls);
    logic [63:0] beat;
    bit          last;
    for (int index = 0; index < 7; index++) begin
      beat = beats.pop_front();
      last = lasts.pop_front();
      check(last == (index == 6), $sformatf("res_last %b on result beat %0d", last, index));
      case (index)
        0: check(beat == {4'h2, 8'(seq - 1), 20'd0, stalls}, $sformatf("result beat 0 %h", beat));
        5: check(beat == {4'h4, dut.final_locked, 15'd0, dut.final_tau, dut.final_freq},
                 $sformatf("result beat 5 %h", beat));
        6: check(beat == {4'h5, 12'd0, dut.final_rate, dut.final_drift}, $sformatf("result beat 6 %h", beat));
        default: check(beat == {4'h3, 2'(index - 1), 12'd0, dut.peak_bin[3*(index-1) +: 3],
                                dut.peak_offset[11*(index-1) +: 11], dut.peak_score[32*(index-1) +: 32]},
                       $sformatf("result beat %0d %h", index, beat));
      endcase
    end
  endtask

  task automatic acquisition(input logic [31:0] acq_cfg, input logic [23:0] freq);
    logic [31:0] stalls;
    write(ACQ_CFG, acq_cfg);
    write(NCO_FREQ, 32'(freq));
    write(CTRL, 32'd1);
    wait_idle();
    read_value(STALLS, stalls);
    drain(8);
    check_start_record(acq_cfg, freq);
    check_result_record(stalls);
  endtask

  // resets
  task automatic core_reset(input int length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  // samples a domain's resets just before edge k after its pin changes
  task automatic domain_negedge(input bit core_domain);
    if (core_domain) @(negedge clk_core);
    else @(negedge clk_cfg);
  endtask

  task automatic set_pin(input bit core_domain, input logic value);
    if (core_domain) rst_core_n = value;
    else rst_cfg_n = value;
  endtask

  function automatic logic [1:0] domain_reset(input bit core_domain);
    return core_domain ? {dut.core_rst_port[5], dut.core_rst[3]} : {dut.cfg_rst_port[0], dut.cfg_rst[0]};
  endfunction

  task automatic measure_reset(input bit core_domain);
    string name = core_domain ? "clk_core" : "clk_cfg";
    int port_in = -1;
    int leaf_in = -1;
    int port_out = -1;
    int leaf_out = -1;
    domain_negedge(core_domain);
    #100;
    set_pin(core_domain, 1'b0);
    #1;
    for (int k = 1; k <= 8; k++) begin
      if (k > 1) domain_negedge(core_domain);
      if (port_in < 0 && domain_reset(core_domain)[1]) port_in = k;
      if (leaf_in < 0 && domain_reset(core_domain)[0]) leaf_in = k;
    end
    #100;
    set_pin(core_domain, 1'b1);
    #1;
    for (int k = 0; k <= 8; k++) begin
      if (k > 0) domain_negedge(core_domain);
      if (port_out < 0 && !domain_reset(core_domain)[1]) port_out = k;
      if (leaf_out < 0 && !domain_reset(core_domain)[0]) leaf_out = k;
    end
    $display("%s reset: fall, then port stages reset at edge %0d and units at edge %0d", name, port_in, leaf_in);
    $display("%s reset: rise sampled at edge e, first edge out of reset e+%0d for port stages, e+%0d for units",
             name, port_out, leaf_out);
    check(port_in == 1 && leaf_in == 4, $sformatf("%s reset entry %0d %0d", name, port_in, leaf_in));
    check(port_out == 5 && leaf_out == 5, $sformatf("%s reset exit %0d %0d", name, port_out, leaf_out));
  endtask

  logic        err;
  logic [31:0] rdata;
  int          baseline;
  int          first_exec;
  int          core_cycles;
  int          answer_cycles;
  bit          streaming;

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("control_tb.vcd");
      $dumpvars(0, control_tb);
    end
    #20000;
    rst_cfg_n  = 1'b1;
    rst_core_n = 1'b1;
    #20000;
    check(!$isunknown({cfg_ack, cfg_err, cfg_rdata, res_valid, scan_out}), "control output unknown after reset");

    // reset timing
    measure_reset(1'b1);
    measure_reset(1'b0);
    #20000;

    // reset values
    read(ID, {16'h1A7E, 8'h01, 8'(LANES)});
    read(CTRL, 32'd0);
    read(STATUS, 32'd0);
    read(ACQ_CFG, 32'h0800_0000);
    read(NCO_FREQ, 32'd0);
    read(BURST_BASE0, 32'd0);
    read(BURST_BASE0 + 1, 32'd576);
    read(BURST_BASE0 + 2, 32'd1152);
    read(BURST_BASE0 + 3, 32'd1728);
    read(TRACK_GAIN, 32'h001F_0130);
    read(LOCK_THR, 32'h0008_0010);
    read(EXPECTED, 32'd0);
    read(CAP_BASE, 32'd0);
    read(CAP_WORDS, 32'd576);
    read(CAP_CTRL, 32'd0);
    read(CAP_STATUS, 32'd0);
    read(CAP_DROPPED, 32'd0);
    read(STALLS, 32'd0);
    read(BACKPRESSURE, 32'd0);

    // handshake latency
    baseline = executed;
    first_exec = 0;
    fork
      write(NCO_FREQ, 32'h00AB_CDEF);
      begin
        @(posedge dut.u_cfg_port.request_level);
        first_exec = core_edge;
        @(posedge dut.u_cfg_port.answer_level);
        answer_cycles = core_edge - first_exec;
        @(negedge dut.u_cfg_port.answer_level);
        core_cycles = core_edge - first_exec;
      end
    join
    $display("register write: cfg_ack %0d clk_cfg edges after cfg_req is sampled", access_cycles);
    $display("register write: answer %0d and release %0d clk_core edges after the core sees the request",
             answer_cycles, core_cycles);
    check(executed == baseline + 1, "write executed more than once");

    // register access and plain refusals
    write(ACQ_CFG, 32'hFFFF_FFFF);
    read(ACQ_CFG, 32'h0FFF_FF0F);
    write(NCO_FREQ, 32'hFF12_3456);
    read(NCO_FREQ, 32'h0012_3456);
    write(BURST_BASE0 + 2, 32'hFFFF_F123);
    read(BURST_BASE0 + 2, 32'h0000_0123);
    write(TRACK_GAIN, 32'hFFFF_FFFF);
    read(TRACK_GAIN, 32'h001F_0FFF);
    write(LOCK_THR, 32'h1234_5678);
    read(LOCK_THR, 32'h1234_5678);
    write(EXPECTED, 32'hFFFF_FFFF);
    read(EXPECTED, 32'h0000_07FF);
    write(ID, 32'd0, 1);
    write(STATUS, 32'd0, 1);
    write(CAP_STATUS, 32'd0, 1);
    write(CAP_DROPPED, 32'd0, 1);
    write(STALLS, 32'd0, 1);
    write(BACKPRESSURE, 32'd0, 1);
    write(16'h000C, 32'd0, 1);
    read(16'h0015, 32'd0, 1);
    read(16'h0200, 32'd0, 1);
    read(16'hFFFF, 32'd0, 1);
    write(CTRL, 32'd2);
    read(STATUS, 32'd0);
    write(BURST_BASE0 + 2, 32'd1152);
    write(EXPECTED, 32'd0);

    // replica window while idle
    write(REPLICA + 16'h0005, 32'hDEAD_BEEF);
    write(REPLICA + 16'h00FF, 32'h0102_0304);
    read(REPLICA + 16'h0005, 32'hDEAD_BEEF);
    read(REPLICA + 16'h00FF, 32'h0102_0304);

    // START refusals while idle
    write(ACQ_CFG, 32'd0 << 16);
    write(CTRL, 32'd1, 1);
    write(ACQ_CFG, 32'd2049 << 16);
    write(CTRL, 32'd1, 1);
    write(ACQ_CFG, (32'd2 << 16) | (32'd1 << 8));
    write(CTRL, 32'd1, 1);
    write(ACQ_CFG, (32'd2048 << 16) | 32'd3);
    write(BURST_BASE0 + 3, 32'd1985);
    write(CTRL, 32'd1, 1);
    write(BURST_BASE0 + 3, 32'd1984);
    write(ACQ_CFG, (32'd2048 << 16) | 32'd2);
    write(BURST_BASE0 + 3, 32'd2500);
    write(BURST_BASE0, 32'd2000);
    write(CTRL, 32'd1, 1);
    write(BURST_BASE0, 32'd0);
    write(BURST_BASE0 + 3, 32'd1728);
    read(STATUS, 32'd0);

    // ARM refusals
    write(CAP_WORDS, 32'd0);
    write(CAP_CTRL, 32'd1, 1);
    write(CAP_BASE, 32'd2000);
    write(CAP_WORDS, 32'd561);
    write(CAP_CTRL, 32'd1, 1);
    write(CAP_WORDS, 32'd560);
    write(CAP_CTRL, 32'd1);
    read(CAP_STATUS, 32'd1);
    write(CAP_CTRL, 32'd1, 1);
    write(CAP_BASE, 32'd0, 1);
    write(CAP_WORDS, 32'd1, 1);

    // START against the armed slot: slot 3 ends at word 2303, capture starts at 2000
    write(ACQ_CFG, (32'd2048 << 16) | 32'd3);
    write(CTRL, 32'd1, 1);
    write(ACQ_CFG, (32'd64 << 16) | 32'd3);
    acquisition((32'd64 << 16) | 32'd3, 24'h000123);

    // disarm by a last beat
    @(negedge clk_core);
    cap_tvalid = 1'b1;
    cap_tlast  = 1'b1;
    @(negedge clk_core);
    cap_tvalid = 1'b0;
    cap_tlast  = 1'b0;
    read(CAP_STATUS, 32'h0001_0000);

    // requests while BUSY
    write(ACQ_CFG, (32'd300 << 16) | (32'd2 << 8) | 32'd3);
    write(CAP_BASE, 32'd1800);
    write(CAP_WORDS, 32'd100);
    write(CTRL, 32'd1);
    read(STATUS, 32'd1 | (32'd2 << 8));
    write(CTRL, 32'd1, 1);
    write(ACQ_CFG, 32'd0, 1);
    write(NCO_FREQ, 32'd0, 1);
    write(BURST_BASE0, 32'd0, 1);
    write(TRACK_GAIN, 32'd0, 1);
    write(LOCK_THR, 32'd0, 1);
    write(EXPECTED, 32'd0, 1);
    write(REPLICA, 32'd0, 1);
    read(REPLICA, 32'd0, 1);
    write(CAP_CTRL, 32'd1, 1);
    write(CAP_BASE, 32'd1900);
    write(CAP_WORDS, 32'd600);
    write(CAP_CTRL, 32'd1);

    // a capture beside the running slots, so that its writes meet feed reads
    streaming = 1'b1;
    fork
      begin
        // irregular gaps move the writes across the feed's read phases and banks
        for (int sample = 0; sample < 2400; ) begin
          @(negedge clk_core);
          cap_tvalid = $urandom_range(3) != 0;
          cap_tdata  = {4'd0, 12'(sample * 7), 4'd0, 12'(sample * 3)};
          if (cap_tvalid) sample++;
        end
        @(negedge clk_core);
        cap_tvalid = 1'b0;
        streaming  = 1'b0;
      end
    join_none
    read_value(CAP_STATUS, rdata);
    check(rdata[0], "capture slot not armed");
    wait_idle();
    wait (!streaming);
    begin
      logic [31:0] stalls;
      read_value(STALLS, stalls);
      drain(8);
      check_start_record((32'd300 << 16) | (32'd2 << 8) | 32'd3, 24'h000123);
      check_result_record(stalls);
      check(stalls != 0, "no stalls counted");
    end
    @(negedge clk_core);
    cap_tvalid = 1'b1;
    cap_tlast  = 1'b1;
    @(negedge clk_core);
    cap_tvalid = 1'b0;
    cap_tlast  = 1'b0;

    // back-pressure: two records fill the FIFO, the third start record waits
    @(negedge clk_core);
    res_ready = 1'b0;
    write(ACQ_CFG, (32'd40 << 16) | 32'd1);
    write(CTRL, 32'd1);
    wait_idle();
    write(CTRL, 32'd1);
    wait_idle();
    check(dut.u_result_link.beats == 16, $sformatf("FIFO holds %0d beats", dut.u_result_link.beats));
    held_cycles = 0;
    write(CTRL, 32'd1);
    repeat (300) @(posedge clk_core);
    check(dut.u_sequencer.state == dut.u_sequencer.SEQ_START_RECORD, "start record not held by a full FIFO");
    check(beats.size() == 0, "beat taken while res_ready low");
    @(negedge clk_core);
    res_ready = 1'b1;
    wait_idle();
    begin
      logic [31:0] count;
      read_value(BACKPRESSURE, count);
      $display("back-pressure: %0d cycles held, BACKPRESSURE reads %0d", held_cycles, count);
      check(count == 32'(held_cycles) && count > 300, "BACKPRESSURE count");
    end
    drain(24);
    for (int acq = 0; acq < 3; acq++) begin
      logic [63:0] beat;
      beat = beats.pop_front();
      check(lasts.pop_front() && beat[63:60] == 4'h1 && beat[59:52] == 8'(seq), $sformatf("start record %h", beat));
      seq++;
      for (int index = 0; index < 7; index++) begin
        beat = beats.pop_front();
        check(lasts.pop_front() == (index == 6) && beat[63:60] == 4'(index == 0 ? 2 : index < 5 ? 3 : index - 1),
              $sformatf("result beat %0d %h", index, beat));
      end
    end

    // core reset with a request already forwarded: carried out once, after the reset
    baseline = executed;
    fork
      write(NCO_FREQ, 32'h0012_3457);
      begin
        @(posedge dut.u_cfg_port.forward);
        #10;
        rst_core_n = 1'b0;
        check(executed == baseline, "executed baseline the reset");
        #30000;
        check(executed == baseline, "executed during the reset");
        rst_core_n = 1'b1;
      end
    join
    check(executed == baseline + 1, $sformatf("forwarded write executed %0d times", executed - baseline));
    read(NCO_FREQ, 32'h0012_3457);
    seq = 0;

    // core reset just after the answer: not repeated
    write(NCO_FREQ, 32'h0000_0042);
    baseline = executed;
    fork
      write(EXPECTED, 32'd77);
      begin
        @(posedge cfg_ack);
        core_reset(700);
      end
    join
    #50000;
    check(executed == baseline + 1, $sformatf("acknowledged write executed %0d times", executed - baseline));
    read(EXPECTED, 32'd0);
    read(NCO_FREQ, 32'd0);

    // core reset while the answer is on its way: the request is carried out again after the reset
    baseline = executed;
    fork
      write(EXPECTED, 32'd78);
      begin
        @(posedge dut.u_cfg_port.answer_level);
        core_reset(1000);
      end
    join
    first_exec = executed - baseline;
    read_value(EXPECTED, rdata);
    $display("write answered during a core reset: executed %0d times, reads %0d", first_exec, rdata);
    check((first_exec == 2 && rdata == 32'd78) || (first_exec == 1 && rdata == 32'd0),
          "effect and answer disagree after a core reset");

    // request while the register port sees the core in reset: refused at once, no effect
    write(EXPECTED, 32'd5);
    rst_core_n = 1'b0;
    #20000;
    baseline = executed;
    write(EXPECTED, 32'd6, 1);
    read(STATUS, 32'd0, 1);
    check(executed == baseline, "refused request reached the core");

    // first request after the core reset: answer and effect agree
    @(posedge clk_core);
    #100;
    rst_core_n = 1'b1;
    baseline = executed;
    do access(1'b1, EXPECTED, 32'd9, err, rdata); while (err);
    check(executed == baseline + 1, "a refused request reached the core");
    read(EXPECTED, 32'd9);

    // a START in the first cycles after the core reset
    write(ACQ_CFG, (32'd32 << 16));
    write(CTRL, 32'd1);
    wait_idle();
    drain(8);
    beats.delete();
    lasts.delete();
    seq = 1;

    // clk_cfg reset in mid-request: the core completes the write
    fork
      begin
        @(negedge clk_cfg);
        cfg_req   = 1'b1;
        cfg_we    = 1'b1;
        cfg_addr  = EXPECTED;
        cfg_wdata = 32'd123;
      end
      begin
        @(posedge dut.reg_req);
        #10;
        rst_cfg_n = 1'b0;
        #1000;
        cfg_req = 1'b0;
        #20000;
      end
    join
    check(!cfg_ack, "cfg_ack high in clk_cfg reset");
    // release and request in the first cycle out of reset (edge e + 4 is the first with the leaf low)
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (5) @(posedge clk_cfg);
    #100;
    cfg_req  = 1'b1;
    cfg_we   = 1'b0;
    cfg_addr = EXPECTED;
    @(posedge clk_cfg);
    #1;
    check(dut.u_cfg_port.request_seen, "request in the first cycle out of clk_cfg reset not taken");
    do @(negedge clk_cfg); while (!cfg_ack);
    check(!cfg_err && cfg_rdata == 32'd123, $sformatf("read back after clk_cfg reset: err %b data %0d", cfg_err,
                                                    cfg_rdata));
    cfg_req = 1'b0;
    do @(negedge clk_cfg); while (cfg_ack);

    // core reset with results waiting: res_valid drops at the first edge
    @(negedge clk_core);
    res_ready = 1'b0;
    write(CTRL, 32'd1);
    wait_idle();
    check(res_valid, "no result waiting");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    @(posedge clk_core);
    #1;
    check(!res_valid, "res_valid after the first edge of a core reset");
    #20000;
    rst_core_n = 1'b1;
    #20000;
    check(!res_valid && dut.u_result_link.beats == 0, "FIFO not empty after core reset");
    @(negedge clk_core);
    res_ready = 1'b1;

    $display("start records checked against region cycle 0: %0d", aligned);
    check(aligned >= 4, "too few start records checked");
    if (errors == 0) begin
      $display("control_tb PASS");
    end else begin
      $fatal(1, "control_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
