// Neighbour crossbar bus pass-through
module nbr_pass (
  input  logic         clk,
  input  logic [303:0] bus_in,
  output logic [303:0] bus_out
);

  logic [303:0] entry;
  logic [303:0] spine;

  // register at entry, in the spine and at exit
  always_ff @(posedge clk) begin
    entry <= bus_in;
    spine <= entry;
    bus_out <= spine;
  end

endmodule
