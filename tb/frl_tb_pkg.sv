// Testbench coding helpers
`timescale 1ns / 1ps
package frl_tb_pkg;

  localparam logic [15:0] START_CHARACTER = 16'hB5A3;
  localparam int BLOCK_CHARACTERS = 510;
  localparam int BLOCK_PAYLOAD = 502;
  localparam int SUPERBLOCK_CHARACTERS = 2040;
  localparam int SUPERBLOCK_GROUPS = 502;
  localparam int ISLAND_GROUPS = 8;

  // run-wide error count, shared by every bench module
  int error_count = 0;
  int error_limit = 20;
  longint cycle = 0;

  // cycles from each node's run bit to its done, 0 until measured
  longint march_cycles [0:4] = '{default: 0};

  // report one failed check
  function automatic void fail(input string message);
    error_count++;
    $display("[%0t] ERROR %s", $time, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // GF(2^8) tables, field polynomial 0x11D
  logic [7:0] gf_exp [0:511];
  int gf_log [0:255];
  bit gf_ready = 0;

  function automatic void gf_init();
    logic [8:0] x;
    x = 9'd1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x[7:0];
      gf_exp[i + 255] = x[7:0];
      gf_log[x[7:0]] = i;
      x = x << 1;
      if (x[8]) x = x ^ 9'h11D;
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = -1;
    gf_ready = 1;
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 0 || b == 0) return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // multiply by alpha^power
  function automatic logic [7:0] gf_mul_alpha(input logic [7:0] a, input int power);
    if (a == 0) return 8'h00;
    return gf_exp[(gf_log[a] + power) % 255];
  endfunction

  // RS(255,251) encoder step: parity state {r3, r2, r1, r0}
  function automatic logic [31:0] rs_encode_step(input logic [31:0] state, input logic [7:0] symbol);
    logic [7:0] feedback;
    feedback = symbol ^ state[31:24];
    return {state[23:16] ^ gf_mul(feedback, 8'h0F),
            state[15:8] ^ gf_mul(feedback, 8'h36),
            state[7:0] ^ gf_mul(feedback, 8'h78),
            gf_mul(feedback, 8'h40)};
  endfunction

  // syndrome step by Horner's rule: {S3, S2, S1, S0}
  function automatic logic [31:0] syndrome_step(input logic [31:0] state, input logic [7:0] symbol);
    logic [31:0] next;
    for (int i = 0; i < 4; i++)
      next[8*i +: 8] = gf_mul_alpha(state[8*i +: 8], i) ^ symbol;
    return next;
  endfunction

  // scrambler over one character: {next state, output}
  function automatic logic [31:0] scramble(input logic [15:0] state, input logic [15:0] data);
    logic [15:0] s;
    logic [15:0] result;
    s = state;
    for (int i = 0; i < 16; i++) begin
      result[i] = data[i] ^ s[15];
      s = {s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]};
    end
    return {s, result};
  endfunction

  function automatic logic [15:0] lane_seed(input int lane);
    return 16'hFFFF - 16'(lane);
  endfunction

  // output rate in Gbps of a CHAN_MODE rate code
  function automatic int rate_gbps(input logic [1:0] code);
    case (code)
      2'd0: return 3;
      2'd1: return 6;
      2'd2: return 8;
      default: return 10;
    endcase
  endfunction

  // legal pairs of video format and output rate
  function automatic bit legal_pair(input int format, input bit four_lanes, input logic [1:0] rate);
    string row;
    case (format)
      0: row = "YYYYYYYY";
      1: row = ".YYY.YYY";
      2: row = "...Y..YY";
      3: row = "..YY.YYY";
      default: return 0;
    endcase
    return row[(four_lanes ? 4 : 0) + int'(rate)] == "Y";
  endfunction

  function automatic logic [31:0] chan_mode(input bit enable, input int format, input bit four_lanes,
                                            input logic [1:0] rate);
    return {25'd0, 3'(format), four_lanes, rate, enable};
  endfunction

endpackage
