// FRL link front end
module fe #(
  parameter logic [1:0] LINK = 2'd0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         accept,
  input  logic         fec_enable,
  input  logic [71:0]  rx_data,
  input  logic         rx_valid,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [127:0] mem_rdata,
  output logic         req_valid,
  output logic [1:0]   req_slot,
  output logic [127:0] req_synd,
  input  logic         req_ack,
  input  logic         cw_valid,
  input  logic [1:0]   cw_link,
  input  logic [1:0]   cw_slot,
  input  logic [2:0]   cw_index,
  input  logic [5:0]   cw_addr,
  input  logic [3:0]   cw_lane,
  input  logic [7:0]   cw_value,
  input  logic         cd_valid,
  input  logic [1:0]   cd_link,
  input  logic [1:0]   cd_slot,
  input  logic         cd_unrep,
  output logic         grp_valid,
  output logic [63:0]  grp_data,
  output logic         grp_sop,
  output logic         grp_unrep,
  output logic         locked,
  output logic         ev_lock_lost,
  output logic         ev_code_err,
  output logic         ev_unrep,
  output logic         ev_overrun,
  output logic [15:0]  repaired_count,
  output logic [15:0]  unrepaired_count
);

  logic in_valid;
  logic [71:0] in_data;

  logic data_valid;
  logic [63:0] data;
  logic [1:0] data_block;
  logic data_first;
  logic data_last;
  logic data_odd;

  logic done_valid;
  logic [1:0] done_slot;
  logic done_flag;

  logic write;
  logic [7:0] write_addr;

  logic start_valid;
  logic [1:0] start_slot;
  logic end_valid;
  logic [1:0] end_slot;
  logic [3:0] ready;
  logic [3:0] repaired;
  logic [3:0] unrepaired;
  logic [3:0][7:0] table_valid;
  logic [3:0][7:0][5:0] table_addr;
  logic [3:0][7:0][3:0] table_lane;
  logic [3:0][7:0][7:0] table_value;

  // register the link port next to the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid & accept;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rx_data;
  end

  // decode, lock and descramble
  fe_rx u_rx (
    .clk          (clk),
    .rst          (rst),
    .word_valid   (in_valid),
    .word         (in_data),
    .locked       (locked),
    .data_valid   (data_valid),
    .data         (data),
    .data_block   (data_block),
    .data_first   (data_first),
    .data_last    (data_last),
    .data_odd     (data_odd),
    .ev_lock_lost (ev_lock_lost),
    .ev_code_err  (ev_code_err)
  );

  // check each block
  fe_syndrome u_syndrome (
    .clk        (clk),
    .rst        (rst),
    .data_valid (data_valid),
    .data       (data),
    .data_block (data_block),
    .data_first (data_first),
    .data_last  (data_last),
    .req_slot   (req_slot),
    .done_valid (done_valid),
    .done_slot  (done_slot),
    .done_flag  (done_flag),
    .req_synd   (req_synd)
  );

  // pack block words for the buffer
  fe_pack u_pack (
    .clk        (clk),
    .rst        (rst),
    .data_valid (data_valid),
    .data       (data),
    .data_block (data_block),
    .data_last  (data_last),
    .data_odd   (data_odd),
    .write      (write),
    .write_addr (write_addr),
    .write_data (mem_wdata)
  );

  // keep slot state, requests and corrections
  fe_slots #(
    .LINK (LINK)
  ) u_slots (
    .clk              (clk),
    .rst              (rst),
    .fec_enable       (fec_enable),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .done_flag        (done_flag),
    .req_valid        (req_valid),
    .req_slot         (req_slot),
    .req_ack          (req_ack),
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
    .start_valid      (start_valid),
    .start_slot       (start_slot),
    .end_valid        (end_valid),
    .end_slot         (end_slot),
    .ready            (ready),
    .repaired         (repaired),
    .unrepaired       (unrepaired),
    .table_valid      (table_valid),
    .table_addr       (table_addr),
    .table_lane       (table_lane),
    .table_value      (table_value),
    .ev_unrep         (ev_unrep),
    .ev_overrun       (ev_overrun),
    .repaired_count   (repaired_count),
    .unrepaired_count (unrepaired_count)
  );

  // read out, correct and regroup
  fe_release u_release (
    .clk         (clk),
    .rst         (rst),
    .ready       (ready),
    .repaired    (repaired),
    .unrepaired  (unrepaired),
    .table_valid (table_valid),
    .table_addr  (table_addr),
    .table_lane  (table_lane),
    .table_value (table_value),
    .start_valid (start_valid),
    .start_slot  (start_slot),
    .end_valid   (end_valid),
    .end_slot    (end_slot),
    .write       (write),
    .write_addr  (write_addr),
    .mem_ce      (mem_ce),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .mem_rdata   (mem_rdata),
    .grp_valid   (grp_valid),
    .grp_data    (grp_data),
    .grp_sop     (grp_sop),
    .grp_unrep   (grp_unrep)
  );

endmodule
