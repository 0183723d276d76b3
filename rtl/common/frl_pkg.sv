// FRL framing constants and GF(2^8) helpers
package frl_pkg;

  // lane symbol coding
  localparam logic [1:0] CTL_DATA = 2'b01;
  localparam logic [1:0] CTL_CTRL = 2'b10;
  localparam logic [15:0] START_CHAR = 16'hB5A3;

  // block and superblock geometry
  localparam int BLOCK_CHARS = 510;
  localparam int BLOCK_PAYLOAD = 502;
  localparam int SB_BLOCKS = 4;
  localparam int SB_CHARS = 2040;
  localparam int SB_PAYLOAD_GROUPS = 502;

  // packet header kinds, bits [15:14] of the first character
  localparam logic [1:0] KIND_GAP = 2'b00;
  localparam logic [1:0] KIND_VIDEO = 2'b01;
  localparam logic [1:0] KIND_ISLAND = 2'b10;
  localparam int ISLAND_GROUPS = 8;

  // RS(255,251) generator x^4 + G3 x^3 + G2 x^2 + G1 x + G0, roots alpha^0..alpha^3
  localparam logic [7:0] RS_G3 = 8'h0F;
  localparam logic [7:0] RS_G2 = 8'h36;
  localparam logic [7:0] RS_G1 = 8'h78;
  localparam logic [7:0] RS_G0 = 8'h40;

  // scrambler seed of lane k
  function automatic logic [15:0] lane_seed(input int lane);
    return 16'hFFFF - 16'(lane);
  endfunction

  // advance the scrambler over one 16-bit character
  // key bit i is s[15] before step i; feedback x^16 + x^5 + x^4 + x^3 + 1
  function automatic logic [31:0] scramble_step(input logic [15:0] state, input logic [15:0] data);
    logic [15:0] s;
    logic [15:0] out;
    logic fb;
    s = state;
    for (int i = 0; i < 16; i++) begin
      out[i] = data[i] ^ s[15];
      fb = s[15] ^ s[4] ^ s[3] ^ s[2];
      s = {s[14:0], fb};
    end
    return {s, out};
  endfunction

  // multiply in GF(2^8), field polynomial x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] p;
    logic [7:0] x;
    p = 8'h00;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) p = p ^ x;
      x = x[7] ? ({x[6:0], 1'b0} ^ 8'h1D) : {x[6:0], 1'b0};
    end
    return p;
  endfunction

endpackage
