`timescale 1ns/1ps
module result_receiver
  import ivanhoe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      core_edges,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  input  logic        res_last,
  output logic        res_ready
);

  typedef enum int {READY_ALWAYS, READY_TOGGLE, READY_LOW, READY_COUNT} ready_mode_t;

  ready_mode_t mode = READY_ALWAYS;
  bit          checking = 1'b0;
  int          allowance = 0;

  logic [63:0] beat_data[$];
  bit          beat_last[$];
  longint      beat_edge[$];
  longint      low_cycles = 0;
  longint      beats_taken = 0;

  logic [31:0] lfsr = 32'h1d87_2b41;
  logic        held_valid = 1'b0;
  logic [63:0] held_data = '0;
  logic        held_last = 1'b0;

  initial res_ready = 1'b1;

  // ready pattern
  always @(negedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    case (mode)
      READY_ALWAYS: res_ready <= 1'b1;
      READY_TOGGLE: res_ready <= lfsr[3] | lfsr[9];
      READY_COUNT:  res_ready <= allowance > 0;
      default:      res_ready <= 1'b0;
    endcase
  end

  // transfers and the hold rule
  always @(posedge clk) begin
    if (!rst_n || !checking) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!res_valid || res_data != held_data || res_last != held_last)) begin
        bench_fail($sformatf("result link: beat 0x%016h changed before it was taken (valid %0b, data 0x%016h)",
                             held_data, res_valid, res_data));
      end
      if (res_valid && res_ready) begin
        beat_data.push_back(res_data);
        beat_last.push_back(res_last);
        beat_edge.push_back(core_edges);
        beats_taken++;
        if (allowance > 0) allowance--;
      end
      if (!res_ready) low_cycles++;
      held_valid <= res_valid && !res_ready;
      held_data  <= res_data;
      held_last  <= res_last;
    end
  end

  task automatic flush();
    beat_data.delete();
    beat_last.delete();
    beat_edge.delete();
  endtask

endmodule
