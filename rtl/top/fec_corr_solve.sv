// Error locator solver
module fec_corr_solve
  import frl_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [127:0]    syndromes,
  input  logic            issue_valid,
  input  logic [1:0]      issue_index,
  input  logic            invert_valid,
  input  logic [1:0]      invert_index,
  output logic [3:0][7:0] sigma1,
  output logic [3:0][7:0] sigma2,
  output logic [3:0][7:0] sigma1_inverse,
  output logic [3:0]      clean,
  output logic [3:0]      single,
  output logic [3:0]      single_fits
);

  logic [7:0] s0;
  logic [7:0] s1;
  logic [7:0] s2;
  logic [7:0] s3;
  logic [7:0] s1_square;
  logic [7:0] s2_square;

  logic       product_valid;
  logic [1:0] product_index;
  logic [7:0] determinant;
  logic [7:0] sigma1_numerator;
  logic [7:0] sigma2_numerator;
  logic [7:0] product_s0;
  logic [7:0] product_s1;
  logic       product_clean;
  logic       determinant_zero;

  logic       select_valid;
  logic       select_invert;
  logic [1:0] select_index;
  logic [7:0] divisor;
  logic [7:0] sigma1_dividend;
  logic [7:0] sigma2_dividend;

  logic [2:0]      delay_valid;
  logic [2:0]      delay_invert;
  logic [2:0][1:0] delay_index;
  logic [2:0][7:0] delay_sigma1;
  logic [2:0][7:0] delay_sigma2;
  logic [7:0]      inverse;

  // pick one codeword a cycle
  assign s0 = syndromes[32 * issue_index +: 8];
  assign s1 = syndromes[32 * issue_index + 8 +: 8];
  assign s2 = syndromes[32 * issue_index + 16 +: 8];
  assign s3 = syndromes[32 * issue_index + 24 +: 8];

  fec_corr_square u_s1_square (
    .value (s1),
    .power (s1_square)
  );

  fec_corr_square u_s2_square (
    .value (s2),
    .power (s2_square)
  );

  // form D and the two locator numerators
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index <= issue_index;
    determinant <= s1_square ^ gf_mul(s0, s2);
    sigma1_numerator <= gf_mul(s1, s2) ^ gf_mul(s0, s3);
    sigma2_numerator <= gf_mul(s1, s3) ^ s2_square;
    product_s0 <= s0;
    product_s1 <= s1;
    product_clean <= {s3, s2, s1, s0} == 32'd0;
  end

  assign determinant_zero = determinant == 8'h00;

  // record the case of each codeword
  // With D = 0 and S1 non-zero, S0 is non-zero and S2 = S1 X holds by itself,
  // so S3 = S2 X reduces to S1 S2 = S0 S3.
  always_ff @(posedge clk) begin
    if (product_valid) begin
      clean[product_index] <= product_clean;
      single[product_index] <= determinant_zero;
      single_fits[product_index] <= product_s1 != 8'h00 && sigma1_numerator == 8'h00;
    end
  end

  // choose the divisor
  // A single error divides by S0 and a double error by D. The second pass
  // inverts sigma1 for the error values.
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= product_valid | invert_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_invert <= invert_valid;
    if (invert_valid) begin
      select_index <= invert_index;
      divisor <= sigma1[invert_index];
    end else begin
      select_index <= product_index;
      divisor <= determinant_zero ? product_s0 : determinant;
    end
    sigma1_dividend <= determinant_zero ? product_s1 : sigma1_numerator;
    sigma2_dividend <= determinant_zero ? 8'h00 : sigma2_numerator;
  end

  fec_corr_inv u_inv (
    .clk     (clk),
    .operand (divisor),
    .inverse (inverse)
  );

  // carry the tags alongside the inverse
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 3'b000;
    end else begin
      delay_valid <= {delay_valid[1:0], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_invert <= {delay_invert[1:0], select_invert};
    delay_index <= {delay_index[1:0], select_index};
    delay_sigma1 <= {delay_sigma1[1:0], sigma1_dividend};
    delay_sigma2 <= {delay_sigma2[1:0], sigma2_dividend};
  end

  // scale the locator, or keep the inverse of sigma1
  always_ff @(posedge clk) begin
    if (delay_valid[2] && !delay_invert[2]) begin
      sigma1[delay_index[2]] <= gf_mul(delay_sigma1[2], inverse);
      sigma2[delay_index[2]] <= gf_mul(delay_sigma2[2], inverse);
    end
    if (delay_valid[2] && delay_invert[2]) begin
      sigma1_inverse[delay_index[2]] <= inverse;
    end
  end

endmodule
