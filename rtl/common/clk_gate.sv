// Clock gate with test enable
module clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (en),
    .SE   (test_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
