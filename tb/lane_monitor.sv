// Output lane decoder and checker
`timescale 1ns / 1ps
module lane_monitor
  import frl_tb_pkg::*;
(
  input  logic        clk,
  input  logic [1:0]  channel,
  input  logic        core_reset,
  input  logic [71:0] data,
  input  logic        valid,
  input  logic [2:0]  mode_old,
  input  logic [2:0]  mode_new,
  input  longint      strict_after,
  output logic        item_valid,
  output logic        item_island,
  output logic        item_line_end,
  output logic [63:0] item_data
);

  // superblock state
  bit in_superblock = 0;
  bit awaiting_start = 0;
  int lanes = 4;
  int words_per_superblock = 510;
  int word_count = 0;
  int cycles_since_start = 0;
  logic [2:0] candidate [0:1];
  bit candidate_ok [0:1];
  logic [2:0] mode_seen = 3'd0;
  bit mode_known = 0;
  logic [15:0] scrambler [0:3];
  logic [31:0] syndrome [0:3];
  logic [15:0] group_characters [0:3];

  // packet parser state
  int packet_left = 0;
  bit packet_video = 0;
  bit packet_end = 0;

  // counts for the bench
  int superblocks = 0;
  int three_lane_superblocks = 0;
  int four_lane_superblocks = 0;
  int video_groups = 0;
  int island_groups = 0;
  int gap_groups = 0;
  int line_ends = 0;
  int superblock_islands = 0;
  int most_islands = 0;
  longint first_start = -1;
  longint last_start = -1;

  // non-video groups sent after each line end, up to the next video header
  int blanking_after [0:63];
  longint line_end_time [0:63];
  int blanking_run = -1;

  initial begin
    for (int i = 0; i < 64; i++) blanking_after[i] = -1;
    item_valid = 1'b0;
    item_island = 1'b0;
    item_line_end = 1'b0;
    item_data = 64'd0;
  end

  function automatic string name();
    return $sformatf("channel %0d", channel);
  endfunction

  // emit one payload item to the stream check
  function automatic void emit(input bit island, input bit line_end, input logic [63:0] group);
    item_valid <= 1'b1;
    item_island <= island;
    item_line_end <= line_end;
    item_data <= group;
  endfunction

  // parse one payload group of the current superblock
  function automatic void take_group(input int index, input logic [63:0] group);
    int left;
    left = SUPERBLOCK_GROUPS - index;
    if (packet_left > 0) begin
      packet_left--;
      if (packet_video) begin
        video_groups++;
        if (packet_left == 0 && packet_end) begin
          if (line_ends < 64) line_end_time[line_ends] = frl_tb_pkg::cycle;
          line_ends++;
          blanking_run = 0;
        end
        emit(0, packet_left == 0 && packet_end, group);
      end else begin
        island_groups++;
        if (packet_left == 0) superblock_islands++;
        if (blanking_run >= 0) blanking_run++;
        emit(1, 0, group);
      end
      return;
    end

    // count the blanking paid after a line end
    if (blanking_run >= 0 && group[15:14] == 2'b01 && group[8:0] != 9'd0) begin
      if (line_ends <= 64) blanking_after[line_ends - 1] = blanking_run;
      blanking_run = -1;
    end else if (blanking_run >= 0) begin
      blanking_run++;
    end

    if (group[63:16] != 48'd0)
      fail($sformatf("%s: header group %0d has non-zero characters 1 to 3: %016h", name(), index, group));
    case (group[15:14])
      2'b01: begin
        if (group[8:0] == 9'd0) begin
          gap_groups++;
        end else begin
          if (group[8:0] > 9'd255) fail($sformatf("%s: video packet of %0d groups", name(), group[8:0]));
          if (int'(group[8:0]) > left - 1)
            fail($sformatf("%s: video packet of %0d groups at group %0d crosses the superblock end",
                           name(), group[8:0], index));
          packet_left = int'(group[8:0]);
          packet_video = 1;
          packet_end = group[13];
        end
      end
      2'b10: begin
        if (left - 1 < ISLAND_GROUPS)
          fail($sformatf("%s: data island at group %0d crosses the superblock end", name(), index));
        packet_left = ISLAND_GROUPS;
        packet_video = 0;
      end
      default: gap_groups++;
    endcase
  endfunction

  // descramble and check one data character
  function automatic void take_character(input int index, input logic [15:0] character);
    int block;
    int position;
    int codeword;
    block = index / BLOCK_CHARACTERS;
    position = index % BLOCK_CHARACTERS;
    codeword = 2 * (position % 2);
    syndrome[codeword] = syndrome_step(syndrome[codeword], character[15:8]);
    syndrome[codeword + 1] = syndrome_step(syndrome[codeword + 1], character[7:0]);
    if (position == BLOCK_CHARACTERS - 1) begin
      for (int j = 0; j < 4; j++) begin
        if (syndrome[j] != 32'd0)
          fail($sformatf("%s: superblock %0d block %0d codeword %0d syndromes %08h", name(),
                         superblocks, block, j, syndrome[j]));
        syndrome[j] = 32'd0;
      end
    end
    if (position < BLOCK_PAYLOAD) begin
      int payload_index;
      payload_index = BLOCK_PAYLOAD * block + position;
      group_characters[payload_index % 4] = character;
      if (payload_index % 4 == 3)
        take_group(payload_index / 4, {group_characters[3], group_characters[2],
                                       group_characters[1], group_characters[0]});
    end
  endfunction

  // hold the word count to the rate generator of each candidate mode
  function automatic void check_rate();
    for (int i = 0; i < 2; i++) begin
      if (candidate_ok[i]) begin
        int difference;
        difference = 18 * word_count - rate_gbps(candidate[i][1:0]) * cycles_since_start;
        if (difference <= -18 || difference >= 18) candidate_ok[i] = 0;
      end
    end
  endfunction

  function automatic bit is_start_lane(input logic [17:0] symbol);
    return symbol == {2'b10, START_CHARACTER};
  endfunction

  // open a superblock at a start word
  function automatic void open_superblock(input logic [71:0] word);
    bit four;
    if (!(is_start_lane(word[17:0]) && is_start_lane(word[35:18]) && is_start_lane(word[53:36]))) begin
      fail($sformatf("%s: word %018h outside a superblock", name(), word));
      return;
    end
    if (is_start_lane(word[71:54])) four = 1;
    else if (word[71:54] == 18'd0) four = 0;
    else begin
      fail($sformatf("%s: start word %018h has a bad fourth lane", name(), word));
      return;
    end

    // check the end of the previous superblock against its rate
    if (awaiting_start && mode_known && mode_old == mode_new && mode_seen == mode_new) begin
      int difference;
      difference = 18 * (words_per_superblock + 1) - rate_gbps(mode_seen[1:0]) * cycles_since_start;
      if (difference <= -18 || difference >= 18)
        fail($sformatf("%s: start word after %0d cycles breaks the rate of %0d Gbps", name(),
                       cycles_since_start, rate_gbps(mode_seen[1:0])));
    end
    if (in_superblock && !awaiting_start)
      fail($sformatf("%s: superblock %0d cut after %0d of %0d words", name(), superblocks,
                     word_count, words_per_superblock));

    // choose the modes allowed for this superblock
    candidate[0] = mode_new;
    candidate[1] = mode_old;
    candidate_ok[0] = candidate[0][2] == four;
    candidate_ok[1] = candidate[1][2] == four && frl_tb_pkg::cycle <= strict_after;
    if (!candidate_ok[0] && !candidate_ok[1])
      fail($sformatf("%s: superblock with %0d lanes, mode %03b expected", name(), four ? 4 : 3, mode_new));

    lanes = four ? 4 : 3;
    words_per_superblock = SUPERBLOCK_CHARACTERS / lanes;
    word_count = 0;
    cycles_since_start = 0;
    in_superblock = 1;
    awaiting_start = 0;
    packet_left = 0;
    superblock_islands = 0;
    for (int k = 0; k < 4; k++) begin
      scrambler[k] = lane_seed(k);
      syndrome[k] = 32'd0;
    end
    if (first_start < 0) first_start = frl_tb_pkg::cycle;
    last_start = frl_tb_pkg::cycle;
  endfunction

  // close a superblock after its last data word
  function automatic void close_superblock();
    if (packet_left > 0) fail($sformatf("%s: packet cut at the superblock end", name()));
    if (candidate_ok[0]) mode_seen = candidate[0];
    else if (candidate_ok[1]) mode_seen = candidate[1];
    else fail($sformatf("%s: superblock %0d words break the rate of mode %03b", name(), superblocks,
                        candidate[0]));
    mode_known = candidate_ok[0] || candidate_ok[1];
    if (superblock_islands > most_islands) most_islands = superblock_islands;
    superblocks++;
    if (lanes == 4) four_lane_superblocks++;
    else three_lane_superblocks++;
    awaiting_start = 1;
  endfunction

  always @(posedge clk) begin
    logic [31:0] step;
    item_valid <= 1'b0;
    if (core_reset) begin
      in_superblock = 0;
      awaiting_start = 0;
      mode_known = 0;
      blanking_run = -1;
    end else begin
      if ($isunknown(valid)) fail($sformatf("%s: valid is unknown", name()));
      if (in_superblock) cycles_since_start++;
      if (valid === 1'b1) begin
        if (!in_superblock || awaiting_start) begin
          open_superblock(data);
        end else if (data[17:16] == 2'b10) begin
          open_superblock(data);
        end else begin
          word_count++;
          if (lanes == 3 && data[71:54] != 18'd0)
            fail($sformatf("%s: fourth lane of a three-lane word is %05h", name(), data[71:54]));
          for (int k = 0; k < lanes; k++) begin
            if (data[18 * k + 16 +: 2] != 2'b01)
              fail($sformatf("%s: lane %0d symbol %05h is not a data character", name(), k,
                             data[18 * k +: 18]));
            step = scramble(scrambler[k], data[18 * k +: 16]);
            scrambler[k] = step[31:16];
            take_character(lanes * (word_count - 1) + k, step[15:0]);
          end
          check_rate();
          if (word_count == words_per_superblock) close_superblock();
        end
      end else if (in_superblock && !awaiting_start) begin
        check_rate();
      end
    end
  end

endmodule
