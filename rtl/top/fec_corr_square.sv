// GF(2^8) repeated squaring
module fec_corr_square
  import frl_pkg::*;
#(
  parameter int TIMES = 1
) (
  input  logic [7:0] value,
  output logic [7:0] power
);

  logic [7:0] terms [8];

  // raise a constant to 2^TIMES
  function automatic logic [7:0] raise(input logic [7:0] base);
    logic [7:0] result;
    result = base;
    for (int i = 0; i < TIMES; i++) begin
      result = gf_mul(result, result);
    end
    return result;
  endfunction

  // map each input bit to its image
  // Squaring is linear in GF(2^8), so the power is a sum of constants.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    localparam logic [7:0] IMAGE = raise(8'(1 << b));
    assign terms[b] = value[b] ? IMAGE : 8'h00;
  end

  // add the images
  always_comb begin
    power = 8'h00;
    for (int b = 0; b < 8; b++) begin
      power = power ^ terms[b];
    end
  end

endmodule
