// Error value evaluator
module fec_corr_value
  import frl_pkg::*;
(
  input  logic            clk,
  input  logic [127:0]    syndromes,
  input  logic [3:0][7:0] sigma1_inverse,
  input  logic [1:0]      root_index,
  input  logic [7:0]      root_value,
  output logic [7:0]      first_value,
  output logic [7:0]      second_value
);

  logic [7:0] root_product;
  logic [7:0] carry_s0;
  logic [7:0] carry_s1;
  logic [7:0] carry_inverse;
  logic [7:0] second;

  // multiply S0 by the first root
  always_ff @(posedge clk) begin
    root_product <= gf_mul(syndromes[32 * root_index +: 8], root_value);
    carry_s0 <= syndromes[32 * root_index +: 8];
    carry_s1 <= syndromes[32 * root_index + 8 +: 8];
    carry_inverse <= sigma1_inverse[root_index];
  end

  // divide by X1 + X2, which is sigma1
  // The value at the second root comes first. For a single error it is zero
  // and the first value is S0.
  assign second = gf_mul(carry_s1 ^ root_product, carry_inverse);

  always_ff @(posedge clk) begin
    second_value <= second;
    first_value <= carry_s0 ^ second;
  end

endmodule
