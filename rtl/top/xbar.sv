// Four-by-four group crossbar
module xbar (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   in_valid,
  input  logic [255:0] in_data,
  input  logic [3:0]   in_sop,
  input  logic [3:0]   in_unrep,
  input  logic [3:0]   locked,
  input  logic [11:0]  route,
  output logic [3:0]   out_valid,
  output logic [255:0] out_data,
  output logic [3:0]   out_sop,
  output logic [3:0]   out_unrep
);

  for (genvar c = 0; c < 4; c++) begin : g_chan
    logic target_enable;
    logic [1:0] target_link;
    logic connected;
    logic [1:0] link;
    logic changed;
    logic old_start;
    logic leave;
    logic stay;
    logic new_start;
    logic enter;

    assign target_enable = route[3 * c + 2];
    assign target_link = route[3 * c +: 2];

    // leave the old link at its next start group, or at once if it lost lock
    assign changed = !target_enable || target_link != link;
    assign old_start = in_valid[link] && in_sop[link];
    assign leave = connected && changed && (old_start || !locked[link]);
    assign stay = connected && !leave;

    // enter the new link at its start group
    assign new_start = in_valid[target_link] && in_sop[target_link];
    assign enter = target_enable && !stay && new_start;

    always_ff @(posedge clk) begin
      if (rst) begin
        connected <= 1'b0;
        link <= 2'd0;
        out_valid[c] <= 1'b0;
      end else begin
        connected <= stay || enter;
        if (enter) begin
          link <= target_link;
        end
        out_valid[c] <= stay ? in_valid[link] : enter;
      end
    end

    // select both candidates, then pick one
    // The route and the link are static, so only the final two-way choice
    // waits for the start-group decode.
    always_ff @(posedge clk) begin
      if (stay) begin
        out_data[64 * c +: 64] <= in_data[64 * link +: 64];
        out_sop[c] <= in_sop[link];
        out_unrep[c] <= in_unrep[link];
      end else begin
        out_data[64 * c +: 64] <= in_data[64 * target_link +: 64];
        out_sop[c] <= in_sop[target_link];
        out_unrep[c] <= in_unrep[target_link];
      end
    end
  end

endmodule
