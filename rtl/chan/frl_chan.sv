// FRL channel partition
module frl_chan #(
  parameter int STAGE_DEPTH = 30
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [63:0] grp_in_data,
  input  logic        grp_in_valid,
  input  logic        grp_in_sop,
  input  logic        grp_in_unrep,
  output logic [71:0] lane_out_data,
  output logic        lane_out_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic rst;
  logic ring_rst;

  logic        in_valid;
  logic [63:0] in_data;
  logic        in_sop;
  logic        in_unrep;

  logic [37:0] cfg_set;
  logic        cfg_configured;
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_loaded;
  logic        snapshot_req;
  logic        snapshot_ack;
  logic [65:0] snapshot_status;
  logic [4:0]  snapshot_events;
  logic [37:0] core_set;
  logic [65:0] status;
  logic [4:0]  events;

  logic        mode_enable;
  logic [1:0]  mode_rate;
  logic        mode_four_lanes;
  logic [9:0]  pace_low;
  logic [9:0]  pace_high;
  logic [9:0]  blank_scale;
  logic        bist_run;
  logic        enable;
  logic        chan_clear;

  logic        vid_valid;
  logic [63:0] vid_data;
  logic        vid_line_end;
  logic        pkt_valid;
  logic [63:0] pkt_data;
  logic        pkt_first;
  logic        pkt_last;
  logic        pkt_abort;
  logic        blk_group;
  logic        blk_video;
  logic        blk_line_end;
  logic        ev_cut;
  logic        ev_unrep;

  logic [10:0]  wr_seq;
  logic [10:0]  rd_seq;
  logic         rd_issue;
  logic         rd_valid;
  logic [63:0]  rd_data;
  logic         le_valid;
  logic [10:0]  le_seq;
  logic         le_pop;
  logic         lines_in;
  logic         ev_overflow;
  logic         ev_le_overflow;
  logic [255:0] bist_rdata;

  logic        ps_valid;
  logic [63:0] ps_data;
  logic        ps_pop;
  logic        ev_pkt_overflow;

  logic [15:0] in_blank;
  logic [15:0] blank_target;
  logic        video_go;
  logic        catch_up;
  logic [10:0] occupancy;

  logic [4:0]  sq_count;
  logic [63:0] sq_data;
  logic        sq_pop;
  logic [10:0] out_seq;
  logic        pl_valid;
  logic [63:0] pl_data;
  logic        pl_line_end;
  logic        pl_take;
  logic        lines_out;
  logic        out_active;

  logic [3:0]  bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic        bist_done;
  logic        bist_fail;
  logic [3:0]  bist_fail_vec;

  logic [15:0] lines_received;
  logic [15:0] lines_sent;
  logic        unused_bits;

  // synchronise both resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out   (ring_rst)
  );

  // register the group input at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= grp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= grp_in_data;
    in_sop <= grp_in_sop;
    in_unrep <= grp_in_unrep;
  end

  // configuration ring node and crossing
  cfg_node #(
    .LEVEL_CHAN (1'b1)
  ) u_cfg_node (
    .ring_clk       (ring_clk),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cfg_set        (cfg_set),
    .cfg_configured (cfg_configured),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_loaded     (cfg_loaded),
    .snapshot_req       (snapshot_req),
    .snapshot_ack       (snapshot_ack),
    .snapshot_status    (snapshot_status),
    .snapshot_events    (snapshot_events)
  );

  cfg_core #(
    .LEVEL_CHAN (1'b1)
  ) u_cfg_core (
    .clk            (clk),
    .rst            (rst),
    .cfg_set        (cfg_set),
    .cfg_configured (cfg_configured),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_loaded     (cfg_loaded),
    .core_set       (core_set),
    .snapshot_req       (snapshot_req),
    .snapshot_ack       (snapshot_ack),
    .status         (status),
    .events         (events),
    .snapshot_status    (snapshot_status),
    .snapshot_events    (snapshot_events)
  );

  // unpack CHAN_MODE, PACE, BLANK_SCALE and BIST_CTRL
  assign mode_enable = core_set[0];
  assign mode_rate = core_set[2:1];
  assign mode_four_lanes = core_set[3];
  assign pace_low = core_set[16:7];
  assign pace_high = core_set[26:17];
  assign blank_scale = core_set[36:27];
  assign bist_run = core_set[37];

  // enable the input once loaded and no longer cleared
  assign enable = mode_enable && cfg_loaded && !chan_clear;

  // clear the buffers once a disabled channel's output has stopped
  // The clear is registered because it fans out to the resets of every unit.
  always_ff @(posedge clk) begin
    if (rst) begin
      chan_clear <= 1'b1;
    end else begin
      chan_clear <= !mode_enable && !out_active;
    end
  end

  // separate video, packets and blanking
  sep u_sep (
    .clk          (clk),
    .rst          (rst),
    .chan_clear   (chan_clear),
    .enable       (enable),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_sop       (in_sop),
    .in_unrep     (in_unrep),
    .vid_valid    (vid_valid),
    .vid_data     (vid_data),
    .vid_line_end (vid_line_end),
    .pkt_valid    (pkt_valid),
    .pkt_data     (pkt_data),
    .pkt_first    (pkt_first),
    .pkt_last     (pkt_last),
    .pkt_abort    (pkt_abort),
    .blk_group    (blk_group),
    .blk_video    (blk_video),
    .blk_line_end (blk_line_end),
    .ev_cut       (ev_cut),
    .ev_unrep     (ev_unrep)
  );

  // store active video in the line banks
  line_buf u_line_buf (
    .clk            (clk),
    .rst            (rst),
    .chan_clear     (chan_clear),
    .vid_valid      (vid_valid),
    .vid_data       (vid_data),
    .vid_line_end   (vid_line_end),
    .rd_issue       (rd_issue),
    .out_seq        (out_seq),
    .le_pop         (le_pop),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .wr_seq         (wr_seq),
    .rd_seq         (rd_seq),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .le_valid       (le_valid),
    .le_seq         (le_seq),
    .lines_in       (lines_in),
    .ev_overflow    (ev_overflow),
    .ev_le_overflow (ev_le_overflow),
    .bist_rdata     (bist_rdata)
  );

  // hold data-island packets
  pkt_store u_pkt_store (
    .clk             (clk),
    .rst             (rst),
    .chan_clear      (chan_clear),
    .test_mode       (test_mode),
    .pkt_valid       (pkt_valid),
    .pkt_data        (pkt_data),
    .pkt_first       (pkt_first),
    .pkt_last        (pkt_last),
    .pkt_abort       (pkt_abort),
    .ps_pop          (ps_pop),
    .ps_valid        (ps_valid),
    .ps_data         (ps_data),
    .ev_pkt_overflow (ev_pkt_overflow)
  );

  // measure and scale blanking
  blank u_blank (
    .clk          (clk),
    .rst          (rst),
    .chan_clear   (chan_clear),
    .blk_group    (blk_group),
    .blk_video    (blk_video),
    .blk_line_end (blk_line_end),
    .blank_scale  (blank_scale),
    .in_blank     (in_blank),
    .blank_target (blank_target)
  );

  // pace video against the occupancy
  pace u_pace (
    .clk        (clk),
    .rst        (rst),
    .chan_clear (chan_clear),
    .wr_seq     (wr_seq),
    .out_seq    (out_seq),
    .le_valid   (le_valid),
    .pace_low   (pace_low),
    .pace_high  (pace_high),
    .video_go   (video_go),
    .catch_up   (catch_up),
    .occupancy  (occupancy)
  );

  // stage video read from the banks
  stage_q #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_stage_q (
    .clk        (clk),
    .rst        (rst),
    .chan_clear (chan_clear),
    .rd_issue   (rd_issue),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .sq_count   (sq_count),
    .sq_data    (sq_data),
    .sq_pop     (sq_pop)
  );

  // choose the next output group
  sched #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_sched (
    .clk          (clk),
    .rst          (rst),
    .chan_clear   (chan_clear),
    .wr_seq       (wr_seq),
    .le_valid     (le_valid),
    .le_seq       (le_seq),
    .le_pop       (le_pop),
    .blank_target (blank_target),
    .video_go     (video_go),
    .catch_up     (catch_up),
    .ps_valid     (ps_valid),
    .ps_data      (ps_data),
    .ps_pop       (ps_pop),
    .sq_count     (sq_count),
    .sq_data      (sq_data),
    .sq_pop       (sq_pop),
    .out_seq      (out_seq),
    .pl_valid     (pl_valid),
    .pl_data      (pl_data),
    .pl_line_end  (pl_line_end),
    .pl_take      (pl_take)
  );

  // rebuild superblocks onto the lanes
  sb_build u_sb_build (
    .clk             (clk),
    .rst             (rst),
    .chan_clear      (chan_clear),
    .mode_enable     (mode_enable),
    .mode_rate       (mode_rate),
    .mode_four_lanes (mode_four_lanes),
    .pl_valid        (pl_valid),
    .pl_data         (pl_data),
    .pl_line_end     (pl_line_end),
    .pl_take         (pl_take),
    .line_sent       (lines_out),
    .lane_out_data   (lane_out_data),
    .lane_out_valid  (lane_out_valid),
    .out_active      (out_active)
  );

  // test the line banks
  mbist #(
    .W (64)
  ) u_mbist (
    .clk        (clk),
    .rst        (rst),
    .run        (bist_run),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata0     (bist_rdata[63:0]),
    .rdata1     (bist_rdata[127:64]),
    .rdata2     (bist_rdata[191:128]),
    .rdata3     (bist_rdata[255:192]),
    .done       (bist_done),
    .fail       (bist_fail),
    .fail_vec   (bist_fail_vec)
  );

  // count lines in and out
  always_ff @(posedge clk) begin
    if (rst) begin
      lines_received <= 16'd0;
      lines_sent <= 16'd0;
    end else begin
      if (lines_in) begin
        lines_received <= lines_received + 16'd1;
      end
      if (lines_out) begin
        lines_sent <= lines_sent + 16'd1;
      end
    end
  end

  // gather status and events for the snapshot
  assign status = {lines_sent, lines_received, in_blank, bist_fail_vec, bist_fail, bist_done, out_active, occupancy};
  assign events = {ev_le_overflow, ev_unrep, ev_cut, ev_pkt_overflow, ev_overflow};

  // tie the scan outputs until the chains are stitched
  assign scan_out = 4'd0;

  // The scan inputs wait for stitching, the format only matters to the
  // legal-pair check in the ring node, and no unit reads the read pointer.
  assign unused_bits = ^{scan_en, scan_in, core_set[6:4], rd_seq};

endmodule
