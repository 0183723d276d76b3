// GF(2^8) inverse pipeline
module fec_corr_inv
  import frl_pkg::*;
(
  input  logic       clk,
  input  logic [7:0] operand,
  output logic [7:0] inverse
);

  logic [7:0] squares [1:7];
  logic [7:0] power_6;
  logic [7:0] power_24;
  logic [7:0] power_96;
  logic [7:0] power_128;
  logic [7:0] power_30;
  logic [7:0] power_224;

  // form x^2 to x^128 directly from x
  for (genvar i = 1; i < 8; i++) begin : g_square
    fec_corr_square #(
      .TIMES (i)
    ) u_square (
      .value (operand),
      .power (squares[i])
    );
  end

  // multiply the seven squares to x^254 in three steps
  always_ff @(posedge clk) begin
    power_6 <= gf_mul(squares[1], squares[2]);
    power_24 <= gf_mul(squares[3], squares[4]);
    power_96 <= gf_mul(squares[5], squares[6]);
    power_128 <= squares[7];
  end

  always_ff @(posedge clk) begin
    power_30 <= gf_mul(power_6, power_24);
    power_224 <= gf_mul(power_96, power_128);
  end

  always_ff @(posedge clk) begin
    inverse <= gf_mul(power_30, power_224);
  end

endmodule
