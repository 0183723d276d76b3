// Occupancy pacing loop
module pace (
  input  logic        clk,
  input  logic        rst,
  input  logic        chan_clear,
  input  logic [10:0] wr_seq,
  input  logic [10:0] out_seq,
  input  logic        le_valid,
  input  logic [9:0]  pace_low,
  input  logic [9:0]  pace_high,
  output logic        video_go,
  output logic        catch_up,
  output logic [10:0] occupancy
);

  logic clear;
  logic line_end_held;

  assign clear = rst || chan_clear;

  // measure the occupancy
  always_ff @(posedge clk) begin
    if (clear) begin
      occupancy <= '0;
      line_end_held <= 1'b0;
    end else begin
      occupancy <= wr_seq - out_seq;
      line_end_held <= le_valid;
    end
  end

  // compare with the water marks
  always_ff @(posedge clk) begin
    if (clear) begin
      video_go <= 1'b0;
      catch_up <= 1'b0;
    end else begin
      video_go <= occupancy >= {1'b0, pace_low} || line_end_held;
      catch_up <= occupancy >= {1'b0, pace_high};
    end
  end

  // check the pointer-to-decision bound
  // A pointer change reaches video_go and catch_up two cycles later, and the
  // schedule registers its decision from them in the third cycle, within the
  // six that the pacing loop allows.
  assert property (@(posedge clk) disable iff (clear)
    $past(!clear) && $past(!clear, 2) |->
      catch_up == (11'($past(wr_seq, 2) - $past(out_seq, 2)) >= {1'b0, $past(pace_high)}));

  assert property (@(posedge clk) disable iff (clear)
    $past(!clear) && $past(!clear, 2) |->
      video_go == (11'($past(wr_seq, 2) - $past(out_seq, 2)) >= {1'b0, $past(pace_low)}
                   || $past(le_valid, 2)));

endmodule
