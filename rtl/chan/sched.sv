// Output group schedule
module sched #(
  parameter int STAGE_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        chan_clear,
  input  logic [10:0] wr_seq,
  input  logic        le_valid,
  input  logic [10:0] le_seq,
  output logic        le_pop,
  input  logic [15:0] blank_target,
  input  logic        video_go,
  input  logic        catch_up,
  input  logic        ps_valid,
  input  logic [63:0] ps_data,
  output logic        ps_pop,
  input  logic [4:0]  sq_count,
  input  logic [63:0] sq_data,
  output logic        sq_pop,
  output logic [10:0] out_seq,
  output logic        pl_valid,
  output logic [63:0] pl_data,
  output logic        pl_line_end,
  input  logic        pl_take
);

  import frl_pkg::*;

  localparam logic [4:0] HALF_DEPTH = 5'(STAGE_DEPTH / 2);
  localparam logic [8:0] SB_GROUPS = 9'(SB_PAYLOAD_GROUPS);

  logic        clear;
  logic        decide;
  logic        in_video;
  logic        starved;
  logic        advance;
  logic        packet_active;
  logic        packet_video;
  logic [8:0]  packet_left;
  logic [8:0]  group_left;
  logic [8:0]  group_left_next;
  logic [7:0]  video_room;
  logic        island_room;
  logic [15:0] owed;
  logic [10:0] written_seq;
  logic [10:0] ahead;
  logic        line_end_seen;
  logic        reach_end;
  logic [8:0]  video_length;
  logic        video_end;
  logic        staged;
  logic        video_ready;
  logic        video_ok;
  logic        island_ok;
  logic        start_island;
  logic        start_video;
  logic        pays;
  logic [63:0] next_data;

  assign clear = rst || chan_clear;

  // decide whenever the held group is taken or none is held
  assign decide = pl_take || !pl_valid;
  assign in_video = packet_active && packet_video;
  assign starved = in_video && sq_count == 5'd0;
  assign advance = decide && !starved;
  assign sq_pop = advance && in_video;
  assign ps_pop = advance && packet_active && !packet_video;

  // size the next video packet
  assign reach_end = ahead <= {3'b0, video_room};
  assign video_length = reach_end ? ahead[8:0] : {1'b0, video_room};
  assign video_end = line_end_seen && reach_end;

  // wait for half a queue of video, or the whole packet if shorter
  // sq_count >= min(ahead, room) is split into two compares so that they run
  // beside the length select.
  assign staged = sq_count >= HALF_DEPTH
                  || {6'b0, sq_count} >= ahead
                  || {3'b0, sq_count} >= video_room;
  assign video_ready = ahead != 11'd0 && video_room != 8'd0 && staged;

  // choose between island, video and gap
  assign video_ok = video_go && video_ready && (owed == 16'd0 || catch_up);
  assign island_ok = ps_valid && island_room;
  assign start_island = !packet_active && island_ok;
  assign start_video = !packet_active && !island_ok && video_ok;
  assign pays = packet_active ? !packet_video : !start_video;

  // form the next group
  always_comb begin
    next_data = '0;
    if (in_video) begin
      next_data = sq_data;
    end else if (packet_active) begin
      next_data = ps_data;
    end else if (island_ok) begin
      next_data[15:14] = KIND_ISLAND;
    end else if (video_ok) begin
      next_data[15:14] = KIND_VIDEO;
      next_data[13] = video_end;
      next_data[8:0] = video_length;
    end
  end

  // hold the decided group, marking the header that ends a line
  always_ff @(posedge clk) begin
    if (clear) begin
      pl_valid <= 1'b0;
      pl_line_end <= 1'b0;
    end else if (decide) begin
      pl_valid <= !starved;
      pl_line_end <= start_video && video_end;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      pl_data <= next_data;
    end
  end

  // follow the packet in progress
  always_ff @(posedge clk) begin
    if (clear) begin
      packet_active <= 1'b0;
      packet_video <= 1'b0;
      packet_left <= '0;
    end else if (advance) begin
      if (packet_active) begin
        packet_active <= packet_left != 9'd1;
        packet_left <= packet_left - 9'd1;
      end else if (start_island) begin
        packet_active <= 1'b1;
        packet_video <= 1'b0;
        packet_left <= 9'(ISLAND_GROUPS);
      end else if (start_video) begin
        packet_active <= 1'b1;
        packet_video <= 1'b1;
        packet_left <= video_length;
      end
    end
  end

  // count the groups left in the output superblock
  assign group_left_next = !advance ? group_left
                         : group_left == 9'd1 ? SB_GROUPS
                         : group_left - 9'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      group_left <= SB_GROUPS;
      video_room <= 8'd255;
      island_room <= 1'b1;
    end else begin
      group_left <= group_left_next;
      video_room <= group_left_next > 9'd255 ? 8'd255 : 8'(group_left_next - 9'd1);
      island_room <= group_left_next >= 9'(ISLAND_GROUPS + 1);
    end
  end

  // track blanking owed after a line end
  always_ff @(posedge clk) begin
    if (clear) begin
      owed <= '0;
    end else if (advance) begin
      if (start_video && video_end) begin
        owed <= blank_target;
      end else if (pays && owed != 16'd0) begin
        owed <= owed - 16'd1;
      end
    end
  end

  // release the line end with its packet header
  always_ff @(posedge clk) begin
    if (clear) begin
      le_pop <= 1'b0;
    end else begin
      le_pop <= advance && start_video && video_end;
    end
  end

  // count handed video groups
  always_ff @(posedge clk) begin
    if (clear) begin
      out_seq <= '0;
    end else if (sq_pop) begin
      out_seq <= out_seq + 11'd1;
    end
  end

  // measure what is buffered ahead of the output
  // The line buffer shows a line end one cycle after its group is counted in
  // wr_seq, so wr_seq is taken one cycle later than the line-end head to keep
  // a packet from passing a line end that is not yet visible.
  always_ff @(posedge clk) begin
    if (clear) begin
      written_seq <= '0;
      ahead <= '0;
      line_end_seen <= 1'b0;
    end else begin
      written_seq <= wr_seq;
      ahead <= (le_valid ? le_seq : written_seq) - out_seq - 11'(sq_pop);
      line_end_seen <= le_valid;
    end
  end

  // check that the staging queue feeds every packet to its end
  assert property (@(posedge clk) disable iff (clear) decide && in_video |-> sq_count != 5'd0);

  assert property (@(posedge clk) disable iff (clear) ps_pop |-> ps_valid);

endmodule
