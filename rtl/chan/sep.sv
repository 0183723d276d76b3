// Payload separation and packet parse
module sep (
  input  logic        clk,
  input  logic        rst,
  input  logic        chan_clear,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_sop,
  input  logic        in_unrep,
  output logic        vid_valid,
  output logic [63:0] vid_data,
  output logic        vid_line_end,
  output logic        pkt_valid,
  output logic [63:0] pkt_data,
  output logic        pkt_first,
  output logic        pkt_last,
  output logic        pkt_abort,
  output logic        blk_group,
  output logic        blk_video,
  output logic        blk_line_end,
  output logic        ev_cut,
  output logic        ev_unrep
);

  import frl_pkg::*;

  localparam int DATA_GROUPS = SB_CHARS / 4;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_VIDEO,
    PARSE_ISLAND
  } parse_state_t;

  logic        clear;
  logic        accept;
  logic        start;
  logic        data_group;
  logic        framed;
  logic [8:0]  group_index;
  logic        take_low;
  logic        take_high;
  logic [31:0] carry;
  logic        join_valid;
  logic        join_start;
  logic        join_restart;
  logic [63:0] join_data;
  logic [1:0]  header_kind;
  logic [8:0]  header_length;
  logic        header_video;
  logic        header_island;
  logic [8:0]  packet_length;
  parse_state_t state;
  logic [8:0]  remaining;
  logic        first_group;
  logic        last_group;
  logic        ends_line;
  logic [63:0] group_data;

  assign clear = rst || chan_clear;

  // accept input only while enabled
  assign accept = in_valid && enable;
  assign start = accept && in_sop;
  assign data_group = accept && !in_sop && framed;

  // track the data group position after each start group
  always_ff @(posedge clk) begin
    if (clear || !enable) begin
      framed <= 1'b0;
    end else if (start) begin
      framed <= 1'b1;
    end else if (data_group && group_index == 9'(DATA_GROUPS - 1)) begin
      framed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear || start) begin
      group_index <= '0;
    end else if (data_group) begin
      group_index <= group_index + 9'd1;
    end
  end

  // mark payload halves of the group
  // Blocks 1 and 3 begin at character 2, so block and parity edges always
  // fall between character pairs and a half is payload or not as a whole.
  function automatic logic half_payload(input logic [8:0] index, input int half);
    int position;
    logic hit;
    position = 4 * int'(index) + 2 * half;
    hit = 1'b0;
    for (int b = 0; b < SB_BLOCKS; b++) begin
      if (position >= BLOCK_CHARS * b && position < BLOCK_CHARS * b + BLOCK_PAYLOAD) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  assign take_low = half_payload(group_index, 0);
  assign take_high = half_payload(group_index, 1);

  // hold a lone low half until its high half arrives
  always_ff @(posedge clk) begin
    if (data_group && take_low && !take_high) begin
      carry <= in_data[31:0];
    end
  end

  // join payload halves into groups
  always_ff @(posedge clk) begin
    join_data[63:32] <= in_data[63:32];
    join_data[31:0] <= take_low ? in_data[31:0] : carry;
  end

  // flag joined groups and parser restarts
  always_ff @(posedge clk) begin
    if (clear) begin
      join_valid <= 1'b0;
      join_start <= 1'b0;
      join_restart <= 1'b0;
      ev_unrep <= 1'b0;
    end else begin
      join_valid <= data_group && take_high;
      join_start <= start;
      join_restart <= start || !enable;
      ev_unrep <= data_group && in_unrep;
    end
  end

  // decode the header group
  assign header_kind = join_data[15:14];
  assign header_length = join_data[8:0];
  assign header_video = header_kind == KIND_VIDEO && header_length != 9'd0;
  assign header_island = header_kind == KIND_ISLAND;
  assign packet_length = header_island ? 9'(ISLAND_GROUPS) : header_length;

  // parse packets, restarting at every start group
  always_ff @(posedge clk) begin
    if (clear || join_restart) begin
      state <= PARSE_HEADER;
    end else if (join_valid) begin
      case (state)
        PARSE_HEADER: begin
          if (header_video) begin
            state <= PARSE_VIDEO;
          end else if (header_island) begin
            state <= PARSE_ISLAND;
          end
        end
        default: begin
          if (last_group) begin
            state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // count the groups left in the packet
  always_ff @(posedge clk) begin
    if (join_valid) begin
      if (state == PARSE_HEADER) begin
        remaining <= packet_length;
        first_group <= 1'b1;
        last_group <= packet_length == 9'd1;
        ends_line <= join_data[13];
      end else begin
        remaining <= remaining - 9'd1;
        first_group <= 1'b0;
        last_group <= remaining == 9'd2;
      end
    end
  end

  // send each group to its destination
  always_ff @(posedge clk) begin
    if (clear) begin
      vid_valid <= 1'b0;
      vid_line_end <= 1'b0;
      pkt_valid <= 1'b0;
      pkt_first <= 1'b0;
      pkt_last <= 1'b0;
      pkt_abort <= 1'b0;
      blk_group <= 1'b0;
      blk_video <= 1'b0;
      ev_cut <= 1'b0;
    end else begin
      vid_valid <= join_valid && state == PARSE_VIDEO;
      vid_line_end <= join_valid && state == PARSE_VIDEO && last_group && ends_line;
      pkt_valid <= join_valid && state == PARSE_ISLAND;
      pkt_first <= join_valid && state == PARSE_ISLAND && first_group;
      pkt_last <= join_valid && state == PARSE_ISLAND && last_group;
      pkt_abort <= join_restart && state == PARSE_ISLAND;
      blk_group <= join_valid && (state == PARSE_ISLAND || (state == PARSE_HEADER && !header_video));
      blk_video <= join_valid && state == PARSE_HEADER && header_video;
      ev_cut <= join_start && state != PARSE_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    group_data <= join_data;
  end

  assign vid_data = group_data;
  assign pkt_data = group_data;
  assign blk_line_end = vid_line_end;

endmodule
