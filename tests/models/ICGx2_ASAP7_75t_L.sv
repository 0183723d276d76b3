// Behavioural model of the ASAP7 clock gate of double drive
module ICGx2_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  // gate as the single-drive cell does
  ICGx1_ASAP7_75t_L u_gate (
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK),
    .GCLK (GCLK)
  );

endmodule
