// Reset synchroniser
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic meta;
  logic hold;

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
  assign rst_out = test_mode ? ~rst_n_in : hold;

endmodule
