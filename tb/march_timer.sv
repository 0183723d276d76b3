// March C- run length probe
`timescale 1ns / 1ps
module march_timer (
  input logic clk,
  input logic run,
  input logic done
);

  string path = $sformatf("%m");
  int channel = -1;
  int node = 0;
  bit timing = 0;
  bit run_last = 0;
  bit done_last = 0;
  longint edges = 0;

  // find the node of the controller this probe is bound into
  initial begin
    channel = activity_pkg::digit_after(path, "chan");
    node = channel < 0 ? 0 : channel + 1;
  end

  // count edges from the one that samples the run bit rising to the first that samples done
  always @(posedge clk) begin
    if (run === 1'b1 && !run_last) begin
      timing = 1;
      edges = 0;
    end else if (timing) begin
      edges++;
      if (done === 1'b1 && !done_last) begin
        frl_tb_pkg::march_cycles[node] = edges;
        timing = 0;
      end
    end
    run_last = run === 1'b1;
    done_last = done === 1'b1;
  end

endmodule
