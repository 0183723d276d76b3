// FRL repeater cluster top level
module frl_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [71:0]  rx_l0_data,
  input  logic         rx_l0_valid,
  input  logic [71:0]  rx_l1_data,
  input  logic         rx_l1_valid,
  input  logic [71:0]  rx_l2_data,
  input  logic         rx_l2_valid,
  input  logic [71:0]  rx_l3_data,
  input  logic         rx_l3_valid,
  output logic [71:0]  tx_c0_data,
  output logic         tx_c0_valid,
  output logic [71:0]  tx_c1_data,
  output logic         tx_c1_valid,
  output logic [71:0]  tx_c2_data,
  output logic         tx_c2_valid,
  output logic [71:0]  tx_c3_data,
  output logic         tx_c3_valid,
  input  logic [303:0] nbr_xbar_in,
  output logic [303:0] nbr_xbar_out,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic rst;
  logic ring_rst;

  logic [7:0]   ring_port_in_data;
  logic         ring_port_in_valid;
  logic [7:0]   ring_top_data;
  logic         ring_top_valid;
  logic [7:0]   ring_chan_data [4];
  logic         ring_chan_valid [4];

  logic [13:0]  cfg_set;
  logic         cfg_configured;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_loaded;
  logic         snapshot_req;
  logic         snapshot_ack;
  logic [137:0] snapshot_status;
  logic [15:0]  snapshot_events;
  logic [13:0]  core_set;
  logic [137:0] status;
  logic [15:0]  events;

  logic [11:0]  route;
  logic         fec_enable;
  logic         bist_run;

  logic [3:0]   mem_ce;
  logic [3:0]   mem_we;
  logic [7:0]   mem_addr [4];
  logic [127:0] mem_wdata [4];
  logic [127:0] mem_rdata [4];

  logic [3:0]   req_valid;
  logic [7:0]   req_slot;
  logic [511:0] req_synd;
  logic [3:0]   req_ack;
  logic         cw_valid;
  logic [1:0]   cw_link;
  logic [1:0]   cw_slot;
  logic [2:0]   cw_index;
  logic [5:0]   cw_addr;
  logic [3:0]   cw_lane;
  logic [7:0]   cw_value;
  logic         cd_valid;
  logic [1:0]   cd_link;
  logic [1:0]   cd_slot;
  logic         cd_unrep;

  logic [3:0]   grp_valid;
  logic [255:0] grp_data;
  logic [3:0]   grp_sop;
  logic [3:0]   grp_unrep;
  logic [3:0]   locked;
  logic [3:0]   ev_lock_lost;
  logic [3:0]   ev_code_err;
  logic [3:0]   ev_unrep;
  logic [3:0]   ev_overrun;
  logic [15:0]  repaired_count [4];
  logic [15:0]  unrepaired_count [4];

  logic [3:0]   chan_valid;
  logic [255:0] chan_data;
  logic [3:0]   chan_sop;
  logic [3:0]   chan_unrep;
  logic [287:0] lane_data;
  logic [3:0]   lane_valid;
  logic [287:0] tx_data;
  logic [3:0]   tx_valid;

  logic [3:0]   bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  logic         bist_done;
  logic         bist_fail;
  logic [3:0]   bist_fail_vec;

  logic [3:0]   chan_scan_out [4];
  logic         unused_bits;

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

  // register the ring ports at the pins
  // The input valid stays out of the ring reset. The node must see a frame
  // that is still running at the pin when the reset ends, and not the
  // register's reset value, or it takes the frame up in its middle.
  always_ff @(posedge ring_clk) begin
    ring_port_in_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_port_in_data <= 8'h00;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_port_in_data <= ring_in_data;
      ring_out_valid <= ring_chan_valid[3];
      ring_out_data <= ring_chan_data[3];
    end
  end

  // configuration ring node and crossing
  cfg_node #(
    .LEVEL_CHAN (1'b0)
  ) u_cfg_node (
    .ring_clk       (ring_clk),
    .rst            (ring_rst),
    .ring_in_data   (ring_port_in_data),
    .ring_in_valid  (ring_port_in_valid),
    .ring_out_data  (ring_top_data),
    .ring_out_valid (ring_top_valid),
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
    .LEVEL_CHAN (1'b0)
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

  // unpack XBAR_ROUTE, FEC_CTRL and BIST_CTRL
  assign route = core_set[11:0];
  assign fec_enable = core_set[12];
  assign bist_run = core_set[13];

  // front end and FEC buffer of link 0
  fe #(
    .LINK (2'd0)
  ) u_fe0 (
    .clk              (clk),
    .rst              (rst),
    .accept           (cfg_loaded),
    .fec_enable       (fec_enable),
    .rx_data          (rx_l0_data),
    .rx_valid         (rx_l0_valid),
    .mem_ce           (mem_ce[0]),
    .mem_we           (mem_we[0]),
    .mem_addr         (mem_addr[0]),
    .mem_wdata        (mem_wdata[0]),
    .mem_rdata        (mem_rdata[0]),
    .req_valid        (req_valid[0]),
    .req_slot         (req_slot[1:0]),
    .req_synd         (req_synd[127:0]),
    .req_ack          (req_ack[0]),
    .cw_valid         (cw_valid),
    .cw_link          (cw_link),
    .cw_slot          (cw_slot),
    .cw_index         (cw_index),
    .cw_addr          (cw_addr),
    .cw_lane          (cw_lane),
    .cw_value         (cw_value),
    .cd_valid         (cd_valid),
    .cd_link          (cd_link),
    .cd_slot          (cd_slot),
    .cd_unrep         (cd_unrep),
    .grp_valid        (grp_valid[0]),
    .grp_data         (grp_data[63:0]),
    .grp_sop          (grp_sop[0]),
    .grp_unrep        (grp_unrep[0]),
    .locked           (locked[0]),
    .ev_lock_lost     (ev_lock_lost[0]),
    .ev_code_err      (ev_code_err[0]),
    .ev_unrep         (ev_unrep[0]),
    .ev_overrun       (ev_overrun[0]),
    .repaired_count   (repaired_count[0]),
    .unrepaired_count (unrepaired_count[0])
  );

  sram_256x128 u_fec_buf0 (
    .clk        (clk),
    .ce         (mem_ce[0]),
    .we         (mem_we[0]),
    .addr       (mem_addr[0]),
    .wdata      (mem_wdata[0]),
    .rdata      (mem_rdata[0]),
    .bist_sel   (bist_sel[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // front end and FEC buffer of link 1
  fe #(
    .LINK (2'd1)
  ) u_fe1 (
    .clk              (clk),
    .rst              (rst),
    .accept           (cfg_loaded),
    .fec_enable       (fec_enable),
    .rx_data          (rx_l1_data),
    .rx_valid         (rx_l1_valid),
    .mem_ce           (mem_ce[1]),
    .mem_we           (mem_we[1]),
    .mem_addr         (mem_addr[1]),
    .mem_wdata        (mem_wdata[1]),
    .mem_rdata        (mem_rdata[1]),
    .req_valid        (req_valid[1]),
    .req_slot         (req_slot[3:2]),
    .req_synd         (req_synd[255:128]),
    .req_ack          (req_ack[1]),
    .cw_valid         (cw_valid),
    .cw_link          (cw_link),
    .cw_slot          (cw_slot),
    .cw_index         (cw_index),
    .cw_addr          (cw_addr),
    .cw_lane          (cw_lane),
    .cw_value         (cw_value),
    .cd_valid         (cd_valid),
    .cd_link          (cd_link),
    .cd_slot          (cd_slot),
    .cd_unrep         (cd_unrep),
    .grp_valid        (grp_valid[1]),
    .grp_data         (grp_data[127:64]),
    .grp_sop          (grp_sop[1]),
    .grp_unrep        (grp_unrep[1]),
    .locked           (locked[1]),
    .ev_lock_lost     (ev_lock_lost[1]),
    .ev_code_err      (ev_code_err[1]),
    .ev_unrep         (ev_unrep[1]),
    .ev_overrun       (ev_overrun[1]),
    .repaired_count   (repaired_count[1]),
    .unrepaired_count (unrepaired_count[1])
  );

  sram_256x128 u_fec_buf1 (
    .clk        (clk),
    .ce         (mem_ce[1]),
    .we         (mem_we[1]),
    .addr       (mem_addr[1]),
    .wdata      (mem_wdata[1]),
    .rdata      (mem_rdata[1]),
    .bist_sel   (bist_sel[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // front end and FEC buffer of link 2
  fe #(
    .LINK (2'd2)
  ) u_fe2 (
    .clk              (clk),
    .rst              (rst),
    .accept           (cfg_loaded),
    .fec_enable       (fec_enable),
    .rx_data          (rx_l2_data),
    .rx_valid         (rx_l2_valid),
    .mem_ce           (mem_ce[2]),
    .mem_we           (mem_we[2]),
    .mem_addr         (mem_addr[2]),
    .mem_wdata        (mem_wdata[2]),
    .mem_rdata        (mem_rdata[2]),
    .req_valid        (req_valid[2]),
    .req_slot         (req_slot[5:4]),
    .req_synd         (req_synd[383:256]),
    .req_ack          (req_ack[2]),
    .cw_valid         (cw_valid),
    .cw_link          (cw_link),
    .cw_slot          (cw_slot),
    .cw_index         (cw_index),
    .cw_addr          (cw_addr),
    .cw_lane          (cw_lane),
    .cw_value         (cw_value),
    .cd_valid         (cd_valid),
    .cd_link          (cd_link),
    .cd_slot          (cd_slot),
    .cd_unrep         (cd_unrep),
    .grp_valid        (grp_valid[2]),
    .grp_data         (grp_data[191:128]),
    .grp_sop          (grp_sop[2]),
    .grp_unrep        (grp_unrep[2]),
    .locked           (locked[2]),
    .ev_lock_lost     (ev_lock_lost[2]),
    .ev_code_err      (ev_code_err[2]),
    .ev_unrep         (ev_unrep[2]),
    .ev_overrun       (ev_overrun[2]),
    .repaired_count   (repaired_count[2]),
    .unrepaired_count (unrepaired_count[2])
  );

  sram_256x128 u_fec_buf2 (
    .clk        (clk),
    .ce         (mem_ce[2]),
    .we         (mem_we[2]),
    .addr       (mem_addr[2]),
    .wdata      (mem_wdata[2]),
    .rdata      (mem_rdata[2]),
    .bist_sel   (bist_sel[2]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // front end and FEC buffer of link 3
  fe #(
    .LINK (2'd3)
  ) u_fe3 (
    .clk              (clk),
    .rst              (rst),
    .accept           (cfg_loaded),
    .fec_enable       (fec_enable),
    .rx_data          (rx_l3_data),
    .rx_valid         (rx_l3_valid),
    .mem_ce           (mem_ce[3]),
    .mem_we           (mem_we[3]),
    .mem_addr         (mem_addr[3]),
    .mem_wdata        (mem_wdata[3]),
    .mem_rdata        (mem_rdata[3]),
    .req_valid        (req_valid[3]),
    .req_slot         (req_slot[7:6]),
    .req_synd         (req_synd[511:384]),
    .req_ack          (req_ack[3]),
    .cw_valid         (cw_valid),
    .cw_link          (cw_link),
    .cw_slot          (cw_slot),
    .cw_index         (cw_index),
    .cw_addr          (cw_addr),
    .cw_lane          (cw_lane),
    .cw_value         (cw_value),
    .cd_valid         (cd_valid),
    .cd_link          (cd_link),
    .cd_slot          (cd_slot),
    .cd_unrep         (cd_unrep),
    .grp_valid        (grp_valid[3]),
    .grp_data         (grp_data[255:192]),
    .grp_sop          (grp_sop[3]),
    .grp_unrep        (grp_unrep[3]),
    .locked           (locked[3]),
    .ev_lock_lost     (ev_lock_lost[3]),
    .ev_code_err      (ev_code_err[3]),
    .ev_unrep         (ev_unrep[3]),
    .ev_overrun       (ev_overrun[3]),
    .repaired_count   (repaired_count[3]),
    .unrepaired_count (unrepaired_count[3])
  );

  sram_256x128 u_fec_buf3 (
    .clk        (clk),
    .ce         (mem_ce[3]),
    .we         (mem_we[3]),
    .addr       (mem_addr[3]),
    .wdata      (mem_wdata[3]),
    .rdata      (mem_rdata[3]),
    .bist_sel   (bist_sel[3]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // shared corrector
  fec_corr u_fec_corr (
    .clk       (clk),
    .rst       (rst),
    .req_valid (req_valid),
    .req_slot  (req_slot),
    .req_synd  (req_synd),
    .req_ack   (req_ack),
    .cw_valid  (cw_valid),
    .cw_link   (cw_link),
    .cw_slot   (cw_slot),
    .cw_index  (cw_index),
    .cw_addr   (cw_addr),
    .cw_lane   (cw_lane),
    .cw_value  (cw_value),
    .cd_valid  (cd_valid),
    .cd_link   (cd_link),
    .cd_slot   (cd_slot),
    .cd_unrep  (cd_unrep)
  );

  // route links to channels
  xbar u_xbar (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (grp_valid),
    .in_data   (grp_data),
    .in_sop    (grp_sop),
    .in_unrep  (grp_unrep),
    .locked    (locked),
    .route     (route),
    .out_valid (chan_valid),
    .out_data  (chan_data),
    .out_sop   (chan_sop),
    .out_unrep (chan_unrep)
  );

  // channel partition 0
  frl_chan u_chan0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .grp_in_data    (chan_data[63:0]),
    .grp_in_valid   (chan_valid[0]),
    .grp_in_sop     (chan_sop[0]),
    .grp_in_unrep   (chan_unrep[0]),
    .lane_out_data  (lane_data[71:0]),
    .lane_out_valid (lane_valid[0]),
    .ring_in_data   (ring_top_data),
    .ring_in_valid  (ring_top_valid),
    .ring_out_data  (ring_chan_data[0]),
    .ring_out_valid (ring_chan_valid[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (chan_scan_out[0])
  );

  // channel partition 1
  frl_chan u_chan1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .grp_in_data    (chan_data[127:64]),
    .grp_in_valid   (chan_valid[1]),
    .grp_in_sop     (chan_sop[1]),
    .grp_in_unrep   (chan_unrep[1]),
    .lane_out_data  (lane_data[143:72]),
    .lane_out_valid (lane_valid[1]),
    .ring_in_data   (ring_chan_data[0]),
    .ring_in_valid  (ring_chan_valid[0]),
    .ring_out_data  (ring_chan_data[1]),
    .ring_out_valid (ring_chan_valid[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (chan_scan_out[1])
  );

  // channel partition 2
  frl_chan u_chan2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .grp_in_data    (chan_data[191:128]),
    .grp_in_valid   (chan_valid[2]),
    .grp_in_sop     (chan_sop[2]),
    .grp_in_unrep   (chan_unrep[2]),
    .lane_out_data  (lane_data[215:144]),
    .lane_out_valid (lane_valid[2]),
    .ring_in_data   (ring_chan_data[1]),
    .ring_in_valid  (ring_chan_valid[1]),
    .ring_out_data  (ring_chan_data[2]),
    .ring_out_valid (ring_chan_valid[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (chan_scan_out[2])
  );

  // channel partition 3
  frl_chan u_chan3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .grp_in_data    (chan_data[255:192]),
    .grp_in_valid   (chan_valid[3]),
    .grp_in_sop     (chan_sop[3]),
    .grp_in_unrep   (chan_unrep[3]),
    .lane_out_data  (lane_data[287:216]),
    .lane_out_valid (lane_valid[3]),
    .ring_in_data   (ring_chan_data[2]),
    .ring_in_valid  (ring_chan_valid[2]),
    .ring_out_data  (ring_chan_data[3]),
    .ring_out_valid (ring_chan_valid[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (chan_scan_out[3])
  );

  // register the output lanes at the east end
  lane_out u_lane_out (
    .clk        (clk),
    .rst        (rst),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid)
  );

  assign tx_c0_data = tx_data[71:0];
  assign tx_c0_valid = tx_valid[0];
  assign tx_c1_data = tx_data[143:72];
  assign tx_c1_valid = tx_valid[1];
  assign tx_c2_data = tx_data[215:144];
  assign tx_c2_valid = tx_valid[2];
  assign tx_c3_data = tx_data[287:216];
  assign tx_c3_valid = tx_valid[3];

  // pass the neighbour bus
  nbr_pass u_nbr_pass (
    .clk     (clk),
    .bus_in  (nbr_xbar_in),
    .bus_out (nbr_xbar_out)
  );

  // test the FEC buffers
  mbist #(
    .W (128)
  ) u_mbist (
    .clk        (clk),
    .rst        (rst),
    .run        (bist_run),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata0     (mem_rdata[0]),
    .rdata1     (mem_rdata[1]),
    .rdata2     (mem_rdata[2]),
    .rdata3     (mem_rdata[3]),
    .done       (bist_done),
    .fail       (bist_fail),
    .fail_vec   (bist_fail_vec)
  );

  // gather status and events for the snapshot
  assign status = {unrepaired_count[3], repaired_count[3], unrepaired_count[2], repaired_count[2],
                   unrepaired_count[1], repaired_count[1], unrepaired_count[0], repaired_count[0],
                   bist_fail_vec, bist_fail, bist_done, locked};
  assign events = {ev_overrun, ev_code_err, ev_unrep, ev_lock_lost};

  // tie the scan outputs until the chains are stitched
  assign scan_out = 8'd0;

  // The scan inputs and the partitions' scan outputs wait for stitching.
  assign unused_bits = ^{scan_in, chan_scan_out[0], chan_scan_out[1], chan_scan_out[2], chan_scan_out[3]};

endmodule
