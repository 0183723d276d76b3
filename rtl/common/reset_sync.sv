// Reset synchroniser
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic meta;
  logic hold;
  logic pin_reset;
  logic func_mode;

  // assert at once, release after two clock edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b1;
      hold <= 1'b1;
    end else begin
      meta <= 1'b0;
      hold <= meta;
    end
  end

  // take the reset from the pin in test mode
  // The choice is a kit cell so that synthesis keeps its form. A free cover
  // may add the redundant term (rst_n_in | ~hold), which test_mode held at 0
  // does not block, so the pin would reach every register through it.
  assign pin_reset = ~rst_n_in;
  assign func_mode = ~test_mode;

  AO22x1_ASAP7_75t_L u_test_mux (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (func_mode),
    .B2 (hold),
    .Y  (rst_out)
  );

endmodule
