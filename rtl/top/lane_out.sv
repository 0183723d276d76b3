// Output lane registers
module lane_out (
  input  logic         clk,
  input  logic         rst,
  input  logic [287:0] lane_data,
  input  logic [3:0]   lane_valid,
  output logic [287:0] tx_data,
  output logic [3:0]   tx_valid
);

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 4'd0;
    end else begin
      tx_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    tx_data <= lane_data;
  end

endmodule
