module cfg_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        rst_cfg_port,
  input  logic        clk_core,
  input  logic        rst_core_port,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_err,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT_ANSWER,
    HOST_WAIT_RELEASE,
    HOST_ACK
  } host_state_t;

  typedef enum logic {
    CORE_IDLE,
    CORE_EXECUTE
  } core_state_t;

  host_state_t host_state;
  core_state_t core_state;

  logic        request_seen;
  logic        forward;
  logic        core_reset_seen;
  logic        answer_seen;
  logic        payload_load;
  logic        payload_clk;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        refuse;
  logic        take_answer;
  logic        result_clk;

  logic        core_in_reset;
  logic        request_level;
  logic        answer_level;
  logic        sample;
  logic        sample_clk;
  logic        finish;
  logic        answer_clk;
  logic        answer_err;
  logic [31:0] answer_rdata;

  // host input stage
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg_port) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= cfg_req;
    end
  end

  // load the payload only while idle and out of reset, because the core may still sample a forwarded
  // request during a clk_cfg reset
  assign payload_load = !rst_cfg_port && host_state == HOST_IDLE && !request_seen;

  clock_gate u_payload_gate (
    .clk         (clk_cfg),
    .enable      (payload_load),
    .test_enable (scan_en),
    .gclk        (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    held_we    <= cfg_we;
    held_addr  <= cfg_addr;
    held_wdata <= cfg_wdata;
  end

  // core state seen from clk_cfg
  // these two have no reset and keep following the core through a clk_cfg reset, so a stale answer
  // still holds off the next request afterwards
  sync_2ff u_core_state_sync (
    .clk (clk_cfg),
    .rst (1'b0),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  sync_2ff u_answer_sync (
    .clk (clk_cfg),
    .rst (1'b0),
    .d   (answer_level),
    .q   (answer_seen)
  );

  // host handshake
  assign refuse      = host_state == HOST_IDLE && request_seen && core_reset_seen;
  assign take_answer = host_state == HOST_WAIT_ANSWER && answer_seen;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg_port) begin
      host_state <= HOST_IDLE;
      forward    <= 1'b0;
      cfg_ack    <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (refuse) begin
            cfg_ack    <= 1'b1;
            host_state <= HOST_ACK;
          end else if (request_seen && !answer_seen) begin
            forward    <= 1'b1;
            host_state <= HOST_WAIT_ANSWER;
          end
        end
        HOST_WAIT_ANSWER: begin
          if (answer_seen) begin
            forward    <= 1'b0;
            host_state <= HOST_WAIT_RELEASE;
          end
        end
        HOST_WAIT_RELEASE: begin
          if (!answer_seen) begin
            cfg_ack    <= 1'b1;
            host_state <= HOST_ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            cfg_ack    <= 1'b0;
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  // host answer
  clock_gate u_result_gate (
    .clk         (clk_cfg),
    .enable      (rst_cfg || take_answer || refuse),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst_cfg) begin
      cfg_err   <= 1'b0;
      cfg_rdata <= '0;
    end else if (refuse) begin
      cfg_err   <= 1'b1;
      cfg_rdata <= '0;
    end else begin
      cfg_err   <= answer_err;
      cfg_rdata <= answer_rdata;
    end
  end

  // core reset state
  always_ff @(posedge clk_core) begin
    core_in_reset <= rst_core_port;
  end

  // core request stage
  // the request synchronizer and the answer level have no core reset, so a request answered just before a
  // core reset is not carried out a second time after it
  sync_2ff u_request_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (forward),
    .q   (request_level)
  );

  assign sample = core_state == CORE_IDLE && request_level && !answer_level;
  assign finish = core_state == CORE_EXECUTE && reg_done;

  always_ff @(posedge clk_core) begin
    if (rst_core_port) begin
      core_state <= CORE_IDLE;
      reg_req    <= 1'b0;
    end else begin
      reg_req <= sample;
      case (core_state)
        CORE_IDLE: begin
          if (sample) begin
            core_state <= CORE_EXECUTE;
          end
        end
        default: begin
          if (reg_done) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (finish) begin
      answer_level <= 1'b1;
    end else if (!request_level) begin
      answer_level <= 1'b0;
    end
  end

  clock_gate u_sample_gate (
    .clk         (clk_core),
    .enable      (sample),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    reg_we    <= held_we;
    reg_addr  <= held_addr;
    reg_wdata <= held_wdata;
  end

  clock_gate u_answer_gate (
    .clk         (clk_core),
    .enable      (finish),
    .test_enable (scan_en),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_err   <= reg_err;
    answer_rdata <= reg_rdata;
  end

endmodule
