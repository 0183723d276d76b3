// SRAM access probe
`timescale 1ns / 1ps
module macro_probe
  import activity_pkg::*;
(
  input logic clk,
  input logic ce,
  input logic we
);

  string path = $sformatf("%m");
  int index = -1;

  // find the macro this probe is bound into
  initial begin
    index = macro_index(path);
    if (index < 0) frl_tb_pkg::fail($sformatf("activity probe %s is in no known SRAM macro", path));
    else probes[index]++;
  end

  // count accesses as the macro samples its pins
  always @(posedge clk) begin
    if (counting && index >= 0 && ce === 1'b1) begin
      if (we === 1'b1) writes[index]++;
      else reads[index]++;
    end
  end

endmodule
