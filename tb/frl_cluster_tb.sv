// Cluster top-level testbench
`timescale 1ns / 1ps

module frl_cluster_tb;
  import frl_tb_pkg::*;

  localparam int VIDEO_MAX = 32768;
  localparam int ISLAND_MAX = 4096;
  localparam int SB_MAX = 128;
  localparam int TOP_HOP = 0;
  localparam longint WATCHDOG_NS = 400_000;

  // top node registers
  localparam logic [7:0] XBAR_ROUTE = 8'h00;
  localparam logic [7:0] FEC_CTRL = 8'h01;
  localparam logic [7:0] TOP_BIST_CTRL = 8'h02;
  localparam logic [7:0] LINK_STATUS = 8'h10;
  localparam logic [7:0] EVENTS = 8'h11;
  localparam logic [7:0] BIST_STATUS = 8'h12;
  localparam logic [7:0] FEC_COUNT = 8'h14;
  localparam logic [7:0] ID = 8'h1F;

  // channel node registers
  localparam logic [7:0] CHAN_MODE = 8'h00;
  localparam logic [7:0] PACE = 8'h01;
  localparam logic [7:0] BLANK_SCALE = 8'h02;
  localparam logic [7:0] CHAN_BIST_CTRL = 8'h03;
  localparam logic [7:0] CHAN_STATUS = 8'h10;
  localparam logic [7:0] IN_BLANK = 8'h13;
  localparam logic [7:0] LINE_COUNT = 8'h14;

  // clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  // start the resets high, so that their first assertion is an edge
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run the ring clock at 10 ns on a phase unrelated to clk
  initial begin
    #3.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(negedge clk) frl_tb_pkg::cycle++;

  // links, lanes, ring and neighbour bus
  logic [71:0] rx_data [0:3];
  logic rx_valid [0:3];
  logic [71:0] tx_data [0:3];
  logic tx_valid [0:3];
  logic [303:0] nbr_in = 304'd0;
  logic [303:0] nbr_out;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [7:0] scan_out;
  logic test_mode = 1'b0;

  frl_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_l0_data     (rx_data[0]),
    .rx_l0_valid    (rx_valid[0]),
    .rx_l1_data     (rx_data[1]),
    .rx_l1_valid    (rx_valid[1]),
    .rx_l2_data     (rx_data[2]),
    .rx_l2_valid    (rx_valid[2]),
    .rx_l3_data     (rx_data[3]),
    .rx_l3_valid    (rx_valid[3]),
    .tx_c0_data     (tx_data[0]),
    .tx_c0_valid    (tx_valid[0]),
    .tx_c1_data     (tx_data[1]),
    .tx_c1_valid    (tx_valid[1]),
    .tx_c2_data     (tx_data[2]),
    .tx_c2_valid    (tx_valid[2]),
    .tx_c3_data     (tx_data[3]),
    .tx_c3_valid    (tx_valid[3]),
    .nbr_xbar_in    (nbr_in),
    .nbr_xbar_out   (nbr_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  link_source u_link0 (.clk(clk), .link(2'd0), .data(rx_data[0]), .valid(rx_valid[0]));
  link_source u_link1 (.clk(clk), .link(2'd1), .data(rx_data[1]), .valid(rx_valid[1]));
  link_source u_link2 (.clk(clk), .link(2'd2), .data(rx_data[2]), .valid(rx_valid[2]));
  link_source u_link3 (.clk(clk), .link(2'd3), .data(rx_data[3]), .valid(rx_valid[3]));

  // output decoders
  logic [2:0] mode_old [0:3];
  logic [2:0] mode_new [0:3];
  longint strict_after [0:3];
  logic item_valid [0:3];
  logic item_island [0:3];
  logic item_line_end [0:3];
  logic [63:0] item_data [0:3];

  for (genvar c = 0; c < 4; c++) begin : gen_lane
    lane_monitor u_monitor (
      .clk           (clk),
      .channel       (2'(c)),
      .core_reset    (!rst_n),
      .data          (tx_data[c]),
      .valid         (tx_valid[c]),
      .mode_old      (mode_old[c]),
      .mode_new      (mode_new[c]),
      .strict_after  (strict_after[c]),
      .item_valid    (item_valid[c]),
      .item_island   (item_island[c]),
      .item_line_end (item_line_end[c]),
      .item_data     (item_data[c])
    );
  end

  ring_ctrl u_ring (
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  virus_monitor u_virus (
    .clk      (clk),
    .rx_valid (rx_valid),
    .tx_valid (tx_valid),
    .nbr_in   (nbr_in),
    .nbr_out  (nbr_out)
  );

  // expected streams of each link
  logic [65:0] expected_video [0:3][0:VIDEO_MAX-1];
  logic [63:0] expected_island [0:3][0:ISLAND_MAX-1];
  int video_total [0:3];
  int island_total [0:3];
  int line_end_total [0:3];
  int video_first [0:3][0:SB_MAX];
  int island_first [0:3][0:SB_MAX];
  int parsed_superblocks [0:3];
  logic [31:0] counts [0:23];

  // stream check state of each channel, index 0 video and 1 islands
  int stream_link [0:3][0:1];
  int stream_index [0:3][0:1];
  int stream_end [0:3][0:1];
  bit stream_dead [0:3];
  bit stream_used [0:3];
  bit jump_armed [0:3][0:1];
  int jump_link [0:3];
  int jump_first [0:3];
  int jump_last [0:3];
  bit jump_lenient [0:3];
  int jump_target [0:3][0:1];
  int jump_from_link [0:3][0:1];
  int jump_from_index [0:3][0:1];
  int jump_count [0:3][0:1];

  // line-aligned subsequence check under overflow
  bit subsequence [0:3];
  int dropped_groups [0:3];
  int lost_lines [0:3];

  // island check that allows whole packets lost at a full packet store
  bit island_drops [0:3];
  int dropped_islands [0:3];
  int first_dropped_island [0:3];

  // video check that allows line ends lost at a full line-end queue
  bit line_end_drops [0:3];
  int dropped_line_ends [0:3];
  int first_dropped_line [0:3];

  // video check that allows the groups of late blocks to arrive as received
  logic [63:0] late_mask [0:3][0:12*SB_MAX-1];
  bit late_check [0:3];
  int late_groups [0:3];

  int blank_scale = 256;
  bit nbr_check = 0;
  bit nbr_hold = 0;
  string test_name;

  // link helpers
  function automatic longint link_start_time(input int k, input int s);
    case (k)
      0: return u_link0.start_time[s];
      1: return u_link1.start_time[s];
      2: return u_link2.start_time[s];
      default: return u_link3.start_time[s];
    endcase
  endfunction

  function automatic longint link_block0_end(input int k, input int s);
    case (k)
      0: return u_link0.block0_end_time[s];
      1: return u_link1.block0_end_time[s];
      2: return u_link2.block0_end_time[s];
      default: return u_link3.block0_end_time[s];
    endcase
  endfunction

  function automatic int link_sent(input int k);
    case (k)
      0: return u_link0.superblock;
      1: return u_link1.superblock;
      2: return u_link2.superblock;
      default: return u_link3.superblock;
    endcase
  endfunction

  function automatic bit link_finished(input int k);
    case (k)
      0: return u_link0.finished;
      1: return u_link1.finished;
      2: return u_link2.finished;
      default: return u_link3.finished;
    endcase
  endfunction

  function automatic logic [63:0] link_traffic(input int k, input int i);
    case (k)
      0: return u_link0.traffic[i][63:0];
      1: return u_link1.traffic[i][63:0];
      2: return u_link2.traffic[i][63:0];
      default: return u_link3.traffic[i][63:0];
    endcase
  endfunction

  function automatic int link_superblocks(input int k);
    case (k)
      0: return u_link0.superblock_total;
      1: return u_link1.superblock_total;
      2: return u_link2.superblock_total;
      default: return u_link3.superblock_total;
    endcase
  endfunction

  function automatic void link_set(input int k, input int last, input int corrupt, input int unplug,
                                   input int period);
    case (k)
      0: begin
        u_link0.last_superblock = last;
        u_link0.corrupt_superblock = corrupt;
        u_link0.unplug_superblock = unplug;
        u_link0.superblock_period = period;
      end
      1: begin
        u_link1.last_superblock = last;
        u_link1.corrupt_superblock = corrupt;
        u_link1.unplug_superblock = unplug;
        u_link1.superblock_period = period;
      end
      2: begin
        u_link2.last_superblock = last;
        u_link2.corrupt_superblock = corrupt;
        u_link2.unplug_superblock = unplug;
        u_link2.superblock_period = period;
      end
      default: begin
        u_link3.last_superblock = last;
        u_link3.corrupt_superblock = corrupt;
        u_link3.unplug_superblock = unplug;
        u_link3.superblock_period = period;
      end
    endcase
  endfunction

  // set a link's word pattern and whether it flags every block
  function automatic void link_pattern(input int k, input int cycle_group, input bit flag_blocks);
    case (k)
      0: begin
        u_link0.cycle_group = cycle_group;
        u_link0.flag_blocks = flag_blocks;
      end
      1: begin
        u_link1.cycle_group = cycle_group;
        u_link1.flag_blocks = flag_blocks;
      end
      2: begin
        u_link2.cycle_group = cycle_group;
        u_link2.flag_blocks = flag_blocks;
      end
      default: begin
        u_link3.cycle_group = cycle_group;
        u_link3.flag_blocks = flag_blocks;
      end
    endcase
  endfunction

  function automatic void link_add_error(input int k, input int sb, input int block, input int position,
                                        input logic [15:0] mask);
    case (k)
      0: u_link0.add_error(sb, block, position, mask);
      1: u_link1.add_error(sb, block, position, mask);
      2: u_link2.add_error(sb, block, position, mask);
      default: u_link3.add_error(sb, block, position, mask);
    endcase
  endfunction

  task automatic link_load(input int k, input string profile, input int file_link);

    case (k)
      0: u_link0.load(profile, file_link);
      1: u_link1.load(profile, file_link);
      2: u_link2.load(profile, file_link);
      default: u_link3.load(profile, file_link);
    endcase
  endtask

  task automatic link_start(input int k, input int delay);
    case (k)
      0: u_link0.start(delay);
      1: u_link1.start(delay);
      2: u_link2.start(delay);
      default: u_link3.start(delay);
    endcase
  endtask

  task automatic check_encoders();
    u_link0.check_golden();
    u_link1.check_golden();
    u_link2.check_golden();
    u_link3.check_golden();
  endtask

  function automatic int monitor_superblocks(input int c);
    case (c)
      0: return gen_lane[0].u_monitor.superblocks;
      1: return gen_lane[1].u_monitor.superblocks;
      2: return gen_lane[2].u_monitor.superblocks;
      default: return gen_lane[3].u_monitor.superblocks;
    endcase
  endfunction

  function automatic int monitor_line_ends(input int c);
    case (c)
      0: return gen_lane[0].u_monitor.line_ends;
      1: return gen_lane[1].u_monitor.line_ends;
      2: return gen_lane[2].u_monitor.line_ends;
      default: return gen_lane[3].u_monitor.line_ends;
    endcase
  endfunction

  // read the expected streams of one link from a profile
  task automatic load_expected(input int k, input string profile, input int file_link, input bit cross_check);
    logic [68:0] video_file [0:VIDEO_MAX-1];
    logic [64:0] island_file [0:ISLAND_MAX-1];
    logic [32:0] count_file [0:23];
    string name;
    int handle;
    int video_count;
    int island_count;
    int line_ends;

    for (int i = 0; i < VIDEO_MAX; i++) video_file[i] = {1'b1, 68'd0};
    for (int i = 0; i < ISLAND_MAX; i++) island_file[i] = {1'b1, 64'd0};
    for (int i = 0; i < 24; i++) count_file[i] = {1'b1, 32'd0};
    name = $sformatf("tests/cases/video_%s_l%0d.hex", profile, file_link);
    handle = $fopen(name, "r");
    if (handle == 0) fail($sformatf("cannot read %s", name));
    else begin
      $fclose(handle);
      $readmemh(name, video_file);
    end
    name = $sformatf("tests/cases/island_%s_l%0d.hex", profile, file_link);
    handle = $fopen(name, "r");
    if (handle == 0) fail($sformatf("cannot read %s", name));
    else begin
      $fclose(handle);
      $readmemh(name, island_file);
    end
    name = $sformatf("tests/cases/counts_%s.hex", profile);
    handle = $fopen(name, "r");
    if (handle == 0) fail($sformatf("cannot read %s", name));
    else begin
      $fclose(handle);
      $readmemh(name, count_file);
    end

    video_count = 0;
    line_ends = 0;
    while (video_count < VIDEO_MAX && !video_file[video_count][68]) begin
      expected_video[k][video_count] = video_file[video_count][65:0];
      line_ends += int'(video_file[video_count][64]);
      video_count++;
    end
    island_count = 0;
    while (island_count < ISLAND_MAX && !island_file[island_count][64]) begin
      expected_island[k][island_count] = island_file[island_count][63:0];
      island_count++;
    end
    video_total[k] = video_count;
    island_total[k] = island_count;
    line_end_total[k] = line_ends;
    for (int i = 0; i < 6; i++) counts[6 * k + i] = count_file[6 * file_link + i][31:0];

    // hold the files to the profile's counts
    if (counts[6 * k] != 32'(link_superblocks(k)) || counts[6 * k + 1] != 32'(video_count)
        || counts[6 * k + 2] * ISLAND_GROUPS != 32'(island_count) || counts[6 * k + 3] != 32'(line_ends))
      fail($sformatf("link %0d: files of %s disagree with counts_%s.hex", k, profile, profile));

    parse_traffic(k, cross_check);
    $display("link %0d: expecting %0d video groups, %0d line ends, %0d island groups", k, video_count,
             line_ends, island_count);
  endtask

  // parse the sent payload as a receiver does, and find where each superblock starts
  function automatic void parse_traffic(input int k, input bit cross_check);
    int video = 0;
    int island = 0;
    int mismatches = 0;
    int superblocks;
    superblocks = link_superblocks(k);
    parsed_superblocks[k] = superblocks;
    for (int s = 0; s < superblocks; s++) begin
      int g;
      video_first[k][s] = video;
      island_first[k][s] = island;
      g = 0;
      while (g < SUPERBLOCK_GROUPS) begin
        logic [63:0] header;
        int available;
        header = link_traffic(k, s * SUPERBLOCK_GROUPS + g);
        available = SUPERBLOCK_GROUPS - g - 1;
        if (header[15:14] == 2'b01 && header[8:0] != 9'd0) begin
          int taken;
          bit cut;
          cut = int'(header[8:0]) > available;
          taken = cut ? available : int'(header[8:0]);
          for (int i = 1; i <= taken; i++) begin
            logic [65:0] expect_record;
            expect_record = {i == 1 && video == video_first[k][s], header[13] && !cut && i == taken,
                             link_traffic(k, s * SUPERBLOCK_GROUPS + g + i)};
            if (cross_check && (video >= video_total[k] || expected_video[k][video] != expect_record)) begin
              if (mismatches < 3)
                fail($sformatf("link %0d: video group %0d of the file differs from the parsed traffic", k,
                               video));
              mismatches++;
            end
            video++;
          end
          g += 1 + taken;
        end else if (header[15:14] == 2'b10) begin
          if (available >= ISLAND_GROUPS) begin
            for (int i = 1; i <= ISLAND_GROUPS; i++) begin
              if (cross_check && (island >= island_total[k]
                                  || expected_island[k][island] != link_traffic(k, s * SUPERBLOCK_GROUPS + g + i)))
              begin
                if (mismatches < 3)
                  fail($sformatf("link %0d: island group %0d of the file differs from the parsed traffic", k,
                                 island));
                mismatches++;
              end
              island++;
            end
            g += 1 + ISLAND_GROUPS;
          end else begin
            g = SUPERBLOCK_GROUPS;
          end
        end else begin
          g++;
        end
      end
    end
    video_first[k][superblocks] = video;
    island_first[k][superblocks] = island;
    if (cross_check && (video != video_total[k] || island != island_total[k]))
      fail($sformatf("link %0d: parsed traffic holds %0d video and %0d island groups, files %0d and %0d", k,
                     video, island, video_total[k], island_total[k]));
  endfunction

  function automatic int first_item(input int kind, input int k, input int s);
    return kind == 0 ? video_first[k][s] : island_first[k][s];
  endfunction

  function automatic int item_total(input int kind, input int k);
    return kind == 0 ? video_total[k] : island_total[k];
  endfunction

  function automatic bit item_matches(input int kind, input int k, input int index, input bit line_end,
                                      input logic [63:0] data);
    if (index >= item_total(kind, k)) return 0;
    if (kind == 0) return expected_video[k][index][63:0] == data && expected_video[k][index][64] == line_end;
    return expected_island[k][index] == data;
  endfunction

  // superblocks of a link at whose start the stream index stands
  function automatic bit boundary_range(input int kind, input int k, input int index, output int low,
                                        output int high);
    low = -1;
    high = -1;
    for (int s = 0; s <= parsed_superblocks[k]; s++) begin
      if (first_item(kind, k, s) == index) begin
        if (low < 0) low = s;
        high = s;
      end
    end
    return low >= 0;
  endfunction

  // start checking channel c against link k
  function automatic void follow(input int c, input int k);
    for (int kind = 0; kind < 2; kind++) begin
      stream_link[c][kind] = k;
      stream_index[c][kind] = 0;
      stream_end[c][kind] = item_total(kind, k);
      jump_armed[c][kind] = 0;
      jump_count[c][kind] = 0;
    end
    stream_dead[c] = 0;
    stream_used[c] = 1;
    subsequence[c] = 0;
    dropped_groups[c] = 0;
    lost_lines[c] = 0;
    island_drops[c] = 0;
    dropped_islands[c] = 0;
    first_dropped_island[c] = -1;
    line_end_drops[c] = 0;
    dropped_line_ends[c] = 0;
    first_dropped_line[c] = -1;
    late_check[c] = 0;
    late_groups[c] = 0;
  endfunction


  // allow channel c to move to a superblock start of link k
  function automatic void arm_jump(input int c, input int k, input int first, input int last, input bit lenient);
    jump_link[c] = k;
    jump_first[c] = first;
    jump_last[c] = last;
    jump_lenient[c] = lenient;
    for (int kind = 0; kind < 2; kind++) begin
      jump_armed[c][kind] = 1;
      jump_target[c][kind] = -1;
      stream_end[c][kind] = item_total(kind, k);
    end
  endfunction

  function automatic string kind_name(input int kind);
    return kind == 0 ? "video" : "island";
  endfunction

  // compare one delivered item with the expected stream
  function automatic void check_item(input int c, input int kind, input bit line_end, input logic [63:0] data);
    int k;
    int index;
    if (stream_dead[c]) return;
    if (!stream_used[c]) begin
      fail($sformatf("channel %0d: delivered a %s group while unused", c, kind_name(kind)));
      stream_dead[c] = 1;
      return;
    end
    if (kind == 0 && subsequence[c]) begin
      check_subsequence(c, line_end, data);
      return;
    end
    if (kind == 1 && island_drops[c]) begin
      check_island_drops(c, data);
      return;
    end
    k = stream_link[c][kind];
    index = stream_index[c][kind];
    if (item_matches(kind, k, index, line_end, data)) begin
      stream_index[c][kind]++;
      return;
    end
    if (kind == 0 && line_end_drops[c] && line_end_dropped(c, line_end, data)) return;
    if (kind == 0 && late_check[c] && index < 12 * SB_MAX && late_mask[k][index] != 64'd0
        && item_matches(kind, k, index, line_end, data ^ late_mask[k][index])) begin
      stream_index[c][kind]++;
      late_groups[c]++;
      return;
    end

    // look for the start of a superblock of the new link
    if (jump_armed[c][kind]) begin
      int k2;
      k2 = jump_link[c];
      for (int s = jump_first[c]; s < parsed_superblocks[k2]; s++) begin
        int first;
        int earliest;
        first = first_item(kind, k2, s);
        earliest = s;
        while (earliest > 0 && first_item(kind, k2, earliest - 1) == first) earliest--;
        if (earliest > jump_last[c]) break;
        if (first < first_item(kind, k2, s + 1) && item_matches(kind, k2, first, line_end, data)) begin
          int low;
          int high;
          if (!jump_lenient[c] && !boundary_range(kind, k, index, low, high))
            fail($sformatf("channel %0d: %s stream of link %0d left at group %0d, inside a superblock", c,
                           kind_name(kind), k, index));
          $display("[%0t] channel %0d: %s moves from link %0d group %0d to link %0d superblock %0d", $time, c,
                   kind_name(kind), k, index, k2, s);
          jump_from_link[c][kind] = k;
          jump_from_index[c][kind] = index;
          jump_target[c][kind] = s;
          jump_armed[c][kind] = 0;
          jump_count[c][kind]++;
          stream_link[c][kind] = k2;
          stream_index[c][kind] = first + 1;
          return;
        end
      end
    end

    if (index < item_total(kind, k)) begin
      string seen_end;
      string expected_end;
      seen_end = line_end ? " with line end" : "";
      expected_end = kind == 0 && expected_video[k][index][64] ? " with line end" : "";
      fail($sformatf("channel %0d: %s group %0d of link %0d is %016h%s, expected %016h%s", c, kind_name(kind),
                     index, k, data, seen_end, kind == 0 ? expected_video[k][index][63:0] : expected_island[k][index],
                     expected_end));
    end
    else
      fail($sformatf("channel %0d: extra %s group %016h after %0d of link %0d", c, kind_name(kind), data, index, k));
    stream_dead[c] = 1;
  endfunction

  // match each delivered line to part of a sent line, allowing whole lines to be lost
  function automatic void check_subsequence(input int c, input bit line_end, input logic [63:0] data);
    int k;
    int index;
    int line_last;
    k = stream_link[c][0];
    index = stream_index[c][0];
    line_last = index;
    while (line_last < video_total[k] - 1 && !expected_video[k][line_last][64]) line_last++;

    // skip lines of which nothing was delivered
    if (index == 0 || expected_video[k][index - 1][64]) begin
      int line_first;
      int search_last;
      line_first = index;
      search_last = line_last;
      while (search_last < video_total[k] - 1) begin
        bit present;
        present = 0;
        for (int i = line_first; i <= search_last; i++) present |= expected_video[k][i][63:0] == data;
        if (present) break;
        line_first = search_last + 1;
        search_last = line_first;
        while (search_last < video_total[k] - 1 && !expected_video[k][search_last][64]) search_last++;
      end
      if (line_first != index) begin
        for (int i = index; i < line_first; i++) lost_lines[c] += int'(expected_video[k][i][64]);
        dropped_groups[c] += line_first - index;
        index = line_first;
        line_last = search_last;
        stream_index[c][0] = index;
      end
    end
    for (int i = index; i <= line_last && i < video_total[k]; i++) begin
      if (expected_video[k][i][63:0] == data) begin
        if (expected_video[k][i][64] && !line_end) begin
          fail($sformatf("channel %0d: line end missing on video group %0d", c, i));
          stream_dead[c] = 1;
          return;
        end
        dropped_groups[c] += i - index;
        if (line_end) begin
          dropped_groups[c] += line_last - i;
          stream_index[c][0] = line_last + 1;
        end else begin
          stream_index[c][0] = i + 1;
        end
        return;
      end
    end
    fail($sformatf("channel %0d: video group %016h is not in the line starting at group %0d", c, data, index));
    stream_dead[c] = 1;
  endfunction

  // match each delivered island to a sent one, allowing whole islands to be dropped
  function automatic void check_island_drops(input int c, input logic [63:0] data);
    int k;
    int index;
    k = stream_link[c][1];
    index = stream_index[c][1];
    if (index < island_total[k] && expected_island[k][index] == data) begin
      stream_index[c][1]++;
      return;
    end
    if (index % ISLAND_GROUPS == 0) begin
      for (int i = index + ISLAND_GROUPS; i < island_total[k]; i += ISLAND_GROUPS) begin
        if (expected_island[k][i] == data) begin
          if (first_dropped_island[c] < 0) first_dropped_island[c] = index / ISLAND_GROUPS;
          dropped_islands[c] += (i - index) / ISLAND_GROUPS;
          stream_index[c][1] = i + 1;
          return;
        end
      end
    end
    fail($sformatf("channel %0d: island group %016h is not the start of a later island, at group %0d of link %0d", c,
                   data, index, k));
    stream_dead[c] = 1;
  endfunction

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      if (item_valid[c] === 1'b1) check_item(c, int'(item_island[c]), item_line_end[c], item_data[c]);
  end

  // neighbour bus: invert every cycle, expect it back three cycles later
  logic [303:0] nbr_history [0:3];
  int nbr_cycles = 0;
  int nbr_errors = 0;

  always @(posedge clk) begin
    for (int i = 3; i > 0; i--) nbr_history[i] = nbr_history[i - 1];
    nbr_history[0] = nbr_in;
    if (nbr_check && rst_n) begin
      nbr_cycles++;
      if (nbr_cycles > 4 && nbr_out !== nbr_history[3]) begin
        if (nbr_errors < 3)
          fail($sformatf("neighbour bus out %076h, expected %076h", nbr_out, nbr_history[3]));
        nbr_errors++;
      end
      if (!nbr_hold) nbr_in <= ~nbr_in;
    end else begin
      nbr_cycles = 0;
    end
  end

  // output lanes stay quiet through a core reset
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      for (int c = 0; c < 4; c++)
        if (reset_cycles > 4 && tx_valid[c] !== 1'b0) fail($sformatf("channel %0d: valid during core reset", c));
    end else begin
      reset_cycles = 0;
    end
  end

  // ring access helpers
  task automatic write_top(input logic [7:0] address, input logic [31:0] value, input int status = 0);
    u_ring.write_register(TOP_HOP, address, value, status);
  endtask

  task automatic write_channel(input int c, input logic [7:0] address, input logic [31:0] value,
                               input int status = 0);
    u_ring.write_register(c + 1, address, value, status);
  endtask

  task automatic read_top(input logic [7:0] address, output logic [31:0] value, input int status = 0);
    u_ring.read_register(TOP_HOP, address, status, value);
  endtask

  task automatic read_channel(input int c, input logic [7:0] address, output logic [31:0] value,
                              input int status = 0);
    u_ring.read_register(c + 1, address, status, value);
  endtask

  task automatic expect_top(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    read_top(address, value);
    if ((value & mask) != expected)
      fail($sformatf("%s: top register %02h reads %08h, expected %08h under mask %08h", what, address, value,
                     expected, mask));
  endtask

  task automatic expect_channel(input int c, input logic [7:0] address, input logic [31:0] mask,
                                input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_channel(c, address, value);
    if ((value & mask) != expected)
      fail($sformatf("%s: channel %0d register %02h reads %08h, expected %08h under mask %08h", what, c,
                     address, value, expected, mask));
  endtask

  // read the top events after a status read, which brings the core's events across
  // Writing zero to EVENTS answers with the register as the status read left it.
  task automatic expect_top_events(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_top(LINK_STATUS, value);
    u_ring.command(2'b01, TOP_HOP, EVENTS, 32'd0, 0, value);
    if ((value & mask) != expected)
      fail($sformatf("%s: top EVENTS holds %08h after a status read, expected %08h under mask %08h", what, value,
                     expected, mask));
    expect_top(EVENTS, mask, expected, what);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // reset both domains and leave the links idle
  task automatic reset_all();
    #1ps;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int c = 0; c < 4; c++) begin
      mode_old[c] = 3'd0;
      mode_new[c] = 3'd0;
      strict_after[c] = 0;
      stream_used[c] = 0;
    end
    wait_cycles(20);
    @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(60);
    repeat (4) @(posedge ring_clk);
    $display("[%0t] reset released", $time);
  endtask

  function automatic logic [2:0] mode_bits(input bit four_lanes, input logic [1:0] rate);
    return {four_lanes, rate};
  endfunction

  // enable channel c and tell its decoder the mode
  task automatic set_mode(input int c, input int format, input bit four_lanes, input logic [1:0] rate);
    mode_new[c] = mode_bits(four_lanes, rate);
    strict_after[c] = frl_tb_pkg::cycle + 1_000_000;
    write_channel(c, CHAN_MODE, chan_mode(1, format, four_lanes, rate));
    strict_after[c] = frl_tb_pkg::cycle;
    $display("[%0t] channel %0d: format %0d, %0d x %0d Gbps", $time, c, format, four_lanes ? 4 : 3,
             rate_gbps(rate));
  endtask

  function automatic longint monitor_last_start(input int c);
    case (c)
      0: return gen_lane[0].u_monitor.last_start;
      1: return gen_lane[1].u_monitor.last_start;
      2: return gen_lane[2].u_monitor.last_start;
      default: return gen_lane[3].u_monitor.last_start;
    endcase
  endfunction

  // close a mode change once a superblock has started in the new mode
  task automatic settle_mode(input int c);
    longint limit;
    limit = frl_tb_pkg::cycle + 20000;
    while (monitor_last_start(c) <= strict_after[c] && frl_tb_pkg::cycle < limit) @(posedge clk);
    if (monitor_last_start(c) <= strict_after[c])
      fail($sformatf("channel %0d: no superblock after the mode change", c));
    mode_old[c] = mode_new[c];
  endtask

  // route link k to channel k and enable every channel
  task automatic configure_straight(input int format, input bit four_lanes, input logic [1:0] rate);
    write_top(XBAR_ROUTE, 32'h0000_7654);
    for (int c = 0; c < 4; c++) begin
      write_channel(c, BLANK_SCALE, 32'(blank_scale));
      mode_old[c] = mode_bits(four_lanes, rate);
      set_mode(c, format, four_lanes, rate);
    end
  endtask

  // wait until every started link has sent its last superblock
  task automatic wait_links(input int links);
    longint limit;
    limit = frl_tb_pkg::cycle + 200000;
    for (int k = 0; k < links; k++)
      while (!link_finished(k) && frl_tb_pkg::cycle < limit) @(posedge clk);
    $display("[%0t] links done", $time);
  endtask

  // wait until every used channel has delivered its streams
  task automatic drain(input int limit_cycles);
    longint limit;
    bit done;
    limit = frl_tb_pkg::cycle + limit_cycles;
    do begin
      wait_cycles(100);
      done = 1;
      for (int c = 0; c < 4; c++)
        if (stream_used[c] && !stream_dead[c])
          for (int kind = 0; kind < 2; kind++)
            if (stream_index[c][kind] < stream_end[c][kind]) done = 0;
    end while (!done && frl_tb_pkg::cycle < limit);
    $display("[%0t] streams drained", $time);
  endtask

  function automatic void check_complete();
    for (int c = 0; c < 4; c++) begin
      if (!stream_used[c] || stream_dead[c]) continue;
      for (int kind = 0; kind < 2; kind++) begin
        if (stream_index[c][kind] < stream_end[c][kind])
          fail($sformatf("channel %0d: %0d of %0d %s groups of link %0d delivered", c, stream_index[c][kind],
                         stream_end[c][kind], kind_name(kind), stream_link[c][kind]));
        if (jump_armed[c][kind] && jump_link[c] != stream_link[c][kind])
          fail($sformatf("channel %0d: %s stream never moved to link %0d", c, kind_name(kind), jump_link[c]));
      end
      $display("channel %0d: %0d video and %0d island groups of link %0d checked, %0d superblocks decoded", c,
               stream_index[c][0], stream_index[c][1], stream_link[c][0], monitor_superblocks(c));
    end
  endfunction

  // line counts and events of a channel after a clean run
  task automatic check_channel_status(input int c, input logic [31:0] events_expected);
    logic [31:0] events;
    logic [31:0] value;
    read_channel(c, LINE_COUNT, value);
    u_ring.command(2'b01, c + 1, EVENTS, 32'd0, 0, events);
    if (events[4:0] != events_expected[4:0])
      fail($sformatf("channel %0d: EVENTS holds %02h after a status read, expected %02h", c, events[4:0],
                     events_expected[4:0]));
    read_channel(c, EVENTS, events);
    if (events[4:0] != events_expected[4:0])
      fail($sformatf("channel %0d: EVENTS %02h, expected %02h", c, events[4:0], events_expected[4:0]));
    if (int'(value[31:16]) != monitor_line_ends(c))
      fail($sformatf("channel %0d: LINE_COUNT says %0d lines sent, %0d seen", c, value[31:16],
                     monitor_line_ends(c)));
    $display("channel %0d: EVENTS %02h, LINE_COUNT %0d received %0d sent", c, events[4:0], value[15:0],
             value[31:16]);
  endtask

  // sustained rate of a channel over the superblocks it delivered whole
  function automatic int sustained(input int c);
    int k;
    int whole;
    int last;
    k = stream_link[c][0];
    whole = 0;
    while (whole < parsed_superblocks[k] && stream_index[c][0] >= video_first[k][whole + 1]
           && stream_index[c][1] >= island_first[k][whole + 1])
      whole++;
    last = whole - 1;
    if ((last - 1) % 2 != 0) last--;
    if (last - 1 < 2) return 0;
    return int'((longint'(1000) * 511 * (last - 1)) / (link_start_time(k, last) - link_start_time(k, 1)));
  endfunction

  // power virus at 4 x 10 Gbps on every channel
  task automatic run_workload();
    int slowest;
    blank_scale = 64;
    for (int k = 0; k < 4; k++) begin
      link_load(k, "workload", k);
      load_expected(k, "workload", k, 1);
      follow(k, k);
    end
    virus_bad_input();
    configure_straight(2, 1, 2'd3);
    nbr_check = 1;
    fork
      link_start(0, 0);
      link_start(1, 191);
      link_start(2, 385);
      link_start(3, 577);
    join_none
    virus_window(577);
    wait_links(4);
    drain(20000);
    check_complete();
    slowest = 1000000;
    for (int c = 0; c < 4; c++) begin
      int figure;
      figure = sustained(c);
      $display("channel %0d: %0d groups per 1000 cycles", c, figure);
      if (figure < slowest) slowest = figure;
    end
    $display("FIGURE sustained_groups_per_kcycle %0d", slowest);
    if (slowest < 666) fail($sformatf("sustained rate %0d groups per 1000 cycles is below 666", slowest));
    expect_top_events(32'h0000_FFFF, 32'd0, "workload");
    expect_top(LINK_STATUS, 32'h0000_000F, 32'h0000_000F, "workload");
    for (int c = 0; c < 4; c++) check_channel_status(c, 32'd0);
    if (nbr_errors == 0) $display("neighbour bus: %0d cycles checked", nbr_cycles);
    u_virus.check(12, 4, 10, period_ns);
  endtask

  // load one profile on every link and follow link k on channel k
  task automatic prepare_straight(input string profile, input bit cross_check);
    for (int k = 0; k < 4; k++) begin
      link_load(k, profile, k);
      load_expected(k, profile, k, cross_check);
      follow(k, k);
    end
  endtask

  // end the expected streams of channel c after the last line end of the first superblocks
  function automatic void end_after(input int c, input int superblocks);
    int k;
    int last_end;
    k = stream_link[c][0];
    last_end = 0;
    for (int i = 0; i < video_first[k][superblocks]; i++)
      if (expected_video[k][i][64]) last_end = i + 1;
    stream_end[c][0] = last_end;
    stream_end[c][1] = island_first[k][superblocks];
  endfunction

  task automatic wait_superblock(input int k, input int s);
    longint limit;
    limit = frl_tb_pkg::cycle + 100000;
    while (link_sent(k) < s && frl_tb_pkg::cycle < limit) @(posedge clk);
    if (link_sent(k) < s) fail($sformatf("link %0d never reached superblock %0d", k, s));
  endtask

  // wait for the start word of superblock s of link k, returning at the next falling edge
  task automatic wait_start_word(input int k, input int s);
    longint limit;
    int last;
    limit = frl_tb_pkg::cycle + 100000;
    do begin
      @(negedge clk);
      case (k)
        0: last = u_link0.last_start_superblock;
        1: last = u_link1.last_start_superblock;
        2: last = u_link2.last_start_superblock;
        default: last = u_link3.last_start_superblock;
      endcase
    end while (last < s && frl_tb_pkg::cycle < limit);
    if (last != s) fail($sformatf("link %0d: missed the start word of superblock %0d", k, s));
  endtask

  // every output rate and lane count, with a lane change in mid-traffic
  task automatic run_rates();
    int period [0:3] = '{3000, 1550, 1150, 900};
    int sent = 6;
    blank_scale = 32;
    prepare_straight("rates", 1);
    write_top(XBAR_ROUTE, 32'h0000_7654);
    for (int c = 0; c < 4; c++) begin
      write_channel(c, BLANK_SCALE, 32'(blank_scale));
      mode_old[c] = mode_bits(0, 2'(c));
      set_mode(c, 0, 0, 2'(c));
      link_set(c, sent - 1, -1, -1, period[c]);
      end_after(c, sent);
    end
    fork
      link_start(0, 0);
      link_start(1, 100);
      link_start(2, 200);
      link_start(3, 300);
    join_none

    // move every channel to four lanes in mid-traffic
    for (int c = 0; c < 4; c++) begin
      wait_superblock(c, 3);
      set_mode(c, 0, 1, 2'(c));
    end
    for (int c = 0; c < 4; c++) settle_mode(c);

    wait_links(4);
    drain(40000);
    check_complete();
    for (int c = 0; c < 4; c++) begin
      if (gen_superblocks(c, 0) == 0 || gen_superblocks(c, 1) == 0)
        fail($sformatf("channel %0d: %0d three-lane and %0d four-lane superblocks", c, gen_superblocks(c, 0),
                       gen_superblocks(c, 1)));
      $display("channel %0d: %0d three-lane and %0d four-lane superblocks", c, gen_superblocks(c, 0),
               gen_superblocks(c, 1));
      check_channel_status(c, 32'd0);
    end
  endtask

  function automatic int gen_superblocks(input int c, input bit four);
    case (c)
      0: return four ? gen_lane[0].u_monitor.four_lane_superblocks : gen_lane[0].u_monitor.three_lane_superblocks;
      1: return four ? gen_lane[1].u_monitor.four_lane_superblocks : gen_lane[1].u_monitor.three_lane_superblocks;
      2: return four ? gen_lane[2].u_monitor.four_lane_superblocks : gen_lane[2].u_monitor.three_lane_superblocks;
      default: return four ? gen_lane[3].u_monitor.four_lane_superblocks
                           : gen_lane[3].u_monitor.three_lane_superblocks;
    endcase
  endfunction

  // correctable blocks on every link, back to back, and unrepairable ones
  task automatic run_fec();
    logic [31:0] value;
    blank_scale = 32;
    prepare_straight("fec", 0);
    configure_straight(0, 1, 2'd3);
    fork
      link_start(0, 0);
      link_start(1, 1);
      link_start(2, 2);
      link_start(3, 3);
    join_none
    wait_links(4);
    drain(20000);
    check_complete();


    for (int k = 0; k < 4; k++) begin
      read_top(FEC_COUNT + 8'(k), value);
      $display("link %0d: FEC_COUNT %0d repaired, %0d unrepaired", k, value[15:0], value[31:16]);
      if (value[15:0] != counts[6 * k + 4][15:0] || value[31:16] != counts[6 * k + 5][15:0])
        fail($sformatf("link %0d: FEC_COUNT %0d repaired and %0d unrepaired, expected %0d and %0d", k,
                       value[15:0], value[31:16], counts[6 * k + 4], counts[6 * k + 5]));
    end
    expect_top_events(32'h0000_FFFF, 32'h0000_00F0, "fec");
    for (int c = 0; c < 4; c++) check_channel_status(c, 32'h0000_0008);
    fec_off_phase();
    late_corrector_phase(6);
  endtask


  // cancel a status read at every node while the cores hold their events
  // A ring reset leaves the nodes' registers at their reset values, so this
  // run ends with it rather than setting the channels up again.
  task automatic run_ring_events();
    blank_scale = 32;
    prepare_straight("fec", 0);
    configure_straight(0, 1, 2'd3);
    fork
      link_start(0, 0);
      link_start(1, 1);
      link_start(2, 2);
      link_start(3, 3);
    join_none
    wait_links(4);
    drain(20000);
    check_complete();
    ring_reset_keeps_events(32'h0000_00F0, 32'h0000_0008);
  endtask

  // enable a channel while an unrepaired block waits for its read-out
  // The write of CHAN_MODE starts in block 3 of superblock 2, so that the core
  // loads it after the block's last character and before its read-out. The
  // channel takes its input from the next start group, so the block must raise
  // no unrepaired event. Block 3 of superblock 9 arrives while the channel runs
  // and must raise it.
  task automatic run_enable_unrep();
    localparam int ENABLE_SUPERBLOCK = 2;
    localparam int LATER_SUPERBLOCK = 9;
    localparam string BLOCKS_FILE = "tests/cases/blocks_enable_l0.hex";
    logic [20:0] outcomes [0:63];
    bit enable_block;
    bit later_block;
    int handle;
    longint first_word;
    longint first_cycle;
    longint act_cycle;
    longint block_end;
    longint response_cycle;
    logic [31:0] value;

    // hold the run to its vectors
    for (int i = 0; i < 64; i++) outcomes[i] = {1'b1, 20'd0};
    handle = $fopen(BLOCKS_FILE, "r");
    if (handle == 0) fail($sformatf("cannot read %s", BLOCKS_FILE));
    else begin
      $fclose(handle);
      $readmemh(BLOCKS_FILE, outcomes);
    end
    enable_block = 0;
    later_block = 0;
    for (int i = 0; i < 64 && !outcomes[i][20]; i++) begin
      int superblock;
      int block;
      superblock = int'(outcomes[i][19:8]);
      block = int'(outcomes[i][7:4]);
      if (superblock > ENABLE_SUPERBLOCK && superblock < LATER_SUPERBLOCK)
        fail($sformatf("%s flags block %0d of superblock %0d, where the run expects none", BLOCKS_FILE, block,
                       superblock));
      if (block == 3 && outcomes[i][0] && superblock == ENABLE_SUPERBLOCK) enable_block = 1;
      if (block == 3 && outcomes[i][0] && superblock == LATER_SUPERBLOCK) later_block = 1;
    end
    if (!enable_block || !later_block)
      fail($sformatf("%s lacks an unrepaired block 3 in superblock %0d or %0d", BLOCKS_FILE, ENABLE_SUPERBLOCK,
                     LATER_SUPERBLOCK));

    // route link 0 to channel 0, still disabled, and expect its streams from superblock 3
    blank_scale = 64;
    link_load(0, "enable", 0);
    load_expected(0, "enable", 0, 0);
    follow(0, 0);
    for (int kind = 0; kind < 2; kind++) stream_index[0][kind] = first_item(kind, 0, ENABLE_SUPERBLOCK + 1);
    write_top(XBAR_ROUTE, 32'h0000_0004);
    write_channel(0, BLANK_SCALE, 32'(blank_scale));
    mode_old[0] = mode_bits(1, 2'd3);
    fork
      link_start(0, 0);
    join_none

    // clear the events while the channel is disabled
    wait_superblock(0, ENABLE_SUPERBLOCK);
    clear_channel_events();

    // enable the channel from word 478 of the superblock, and find where the node acts
    // A write starts at a falling ring edge, so ring_in samples its first byte at
    // most seven words later, and the node of hop 1 acts 9 ring edges after that.
    while (link_word(0) < longint'(ENABLE_SUPERBLOCK) * 511 + 479) @(posedge clk);
    fork
      set_mode(0, 2, 1, 2'd3);
      begin
        do @(posedge ring_clk); while (ring_in_valid !== 1'b1);
        first_word = link_word(0) - longint'(ENABLE_SUPERBLOCK) * 511 - 1;
        first_cycle = frl_tb_pkg::cycle;
        repeat (9) @(posedge ring_clk);
        act_cycle = frl_tb_pkg::cycle;
      end
    join
    response_cycle = u_ring.out_start_cycle;

    // fail a write outside block 3's arrival or outside the window before its read-out
    block_end = u_link0.block3_end_time[ENABLE_SUPERBLOCK];
    $display("[%0t] channel 0: enable from link word %0d, acted on %0d and answered %0d cycles after block 3",
             $time, first_word, act_cycle - block_end, response_cycle - block_end);
    if (first_word < 475 || first_word > 510)
      fail($sformatf("channel 0: the enable started at link word %0d, outside words 475 to 510", first_word));
    if (act_cycle <= block_end + 2)
      fail($sformatf("channel 0: the enable was acted on %0d cycles after block 3's last word, before it arrived",
                     act_cycle - block_end));
    if (response_cycle >= block_end + 256)
      fail($sformatf("channel 0: the enable was answered %0d cycles after block 3's last word, after its read-out",
                     response_cycle - block_end));

    // read the events 4,000 cycles after the write, before superblock 9's block 3 is complete
    while (frl_tb_pkg::cycle < first_cycle + 4000) @(posedge clk);
    read_channel(0, EVENTS, value);
    if (link_word(0) > longint'(LATER_SUPERBLOCK) * 511 + 510)
      fail($sformatf("channel 0: EVENTS read at link word %0d, after block 3 of superblock %0d", link_word(0),
                     LATER_SUPERBLOCK));
    $display("[%0t] channel 0: EVENTS %02h 4,000 cycles after the enable", $time, value[4:0]);
    if (value[4:0] != 5'd0)
      fail($sformatf("channel 0: EVENTS %02h after an enable ahead of an unrepaired block's read-out, expected 00",
                     value[4:0]));

    // find the later unrepaired block reported
    wait_links(1);
    drain(20000);
    check_complete();
    read_top(FEC_COUNT, value);
    if (value != {counts[5][15:0], counts[4][15:0]})
      fail($sformatf("link 0: FEC_COUNT %0d repaired and %0d unrepaired, expected %0d and %0d", value[15:0],
                     value[31:16], counts[4], counts[5]));
    expect_top_events(32'h0000_FFFF, 32'h0000_0010, "enable");
    check_channel_status(0, 32'h0000_0008);
  endtask

  // channel node checks

  // discard frames of other lengths, decode the whole ID address, and hold a
  // response behind a frame that is passing the node
  task automatic check_channel_frames();
    logic [7:0] bytes [0:15];
    logic [7:0] passing [0:15];
    logic [31:0] value;
    bit received;
    int count_before;
    longint limit;

    // discard reads of ID one byte short and one byte long
    bytes[0] = 8'h81;
    bytes[1] = ID;
    for (int i = 2; i < 16; i++) bytes[i] = 8'h00;
    for (int length = 5; length <= 7; length += 2) begin
      u_ring.send_raw(bytes, length, received, count_before);
      if (received)
        fail($sformatf("ring: a %0d-byte frame for hop 1 gave a frame of %0d bytes", length, u_ring.frame_length));
    end
    expect_channel(0, ID, 32'hFFFF_FFFF, 32'h4652_4C01, "after frames of 5 and 7 bytes");

    // answer each address one bit away from ID as no register
    for (int b = 0; b < 8; b++) u_ring.read_register(1, ID ^ 8'(1 << b), 3, value);

    // follow a read of ID with an op 00 frame after one idle cycle
    // Channel 0's node is ready to answer while the frame passes it, so the
    // response must wait for the frame and leave the ring after it. The bytes
    // are driven at falling edges, as the ring controller drives its own.
    passing[0] = 8'h05;
    for (int i = 1; i < 16; i++) passing[i] = 8'(8'h30 + i);
    count_before = u_ring.frame_count;
    for (int i = 0; i < 21; i++) begin
      @(negedge ring_clk);
      u_ring.ring_in_valid <= i != 6;
      u_ring.ring_in_data <= i < 6 ? bytes[i] : i == 6 ? 8'h00 : passing[i - 7];
    end
    @(negedge ring_clk);
    u_ring.ring_in_valid <= 1'b0;
    u_ring.ring_in_data <= 8'h00;
    limit = u_ring.ring_cycle + 200;
    while (u_ring.frame_count < count_before + 2 && u_ring.ring_cycle < limit) @(posedge ring_clk);
    repeat (20) @(posedge ring_clk);
    if (u_ring.frame_count != count_before + 2)
      fail($sformatf("ring: %0d frames left the ring after a read and a passing frame, expected 2",
                     u_ring.frame_count - count_before));
    else if (u_ring.frame_length != 6 || u_ring.frame[0] != 8'hC0 || u_ring.frame[1] != ID
             || {u_ring.frame[5], u_ring.frame[4], u_ring.frame[3], u_ring.frame[2]} != 32'h4652_4C01)
      fail($sformatf("ring: the last frame after a passing frame was %0d bytes from %02h %02h, not channel 0's ID",
                     u_ring.frame_length, u_ring.frame[0], u_ring.frame[1]));
    else
      $display("[%0t] channel 0: ID response held behind a passing frame", $time);
  endtask

  // work channel 0 with test_mode set, where each reset synchroniser takes its pin
  // The ring reset pulse must then act at once on both nodes checked.
  task automatic check_channel_test_mode();
    logic [31:0] value;
    test_mode = 1'b1;
    wait_cycles(10);
    write_channel(0, BLANK_SCALE, 32'h0000_0120);
    read_channel(0, CHAN_STATUS, value);
    write_top(FEC_CTRL, 32'h0000_0000);
    @(posedge ring_clk);
    #2 ring_rst_n = 1'b0;
    @(posedge ring_clk);
    #2 ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    expect_channel(0, BLANK_SCALE, 32'hFFFF_FFFF, 32'h0000_0100, "ring reset pin in test mode");
    expect_top(FEC_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, "ring reset pin in test mode");
    test_mode = 1'b0;
    wait_cycles(10);
    $display("[%0t] channel 0: core and ring worked in test mode, ring reset taken from its pin", $time);
  endtask

  // meet a status read of channel 0 with a core reset one ring edge before its node acts
  // The node still sees the core ready when it requests the snapshot, and the core,
  // already in reset, never takes it, so the read must be refused with status 1.
  task automatic channel_read_meets_core_reset();
    logic [7:0] bytes [0:15];
    logic [31:0] result;
    bit received;
    int count_before;
    bytes[0] = 8'h81;
    bytes[1] = CHAN_STATUS;
    for (int i = 2; i < 6; i++) bytes[i] = 8'h00;
    count_before = u_ring.frame_count;

    // send the read, its first byte sampled at the first rising edge after this one
    @(posedge ring_clk);
    #1;
    fork
      u_ring.send(bytes, 6);
      begin
        repeat (9) @(posedge ring_clk);
        #1 rst_n = 1'b0;
      end
    join
    u_ring.receive(count_before, received);
    result = {u_ring.frame[5], u_ring.frame[4], u_ring.frame[3], u_ring.frame[2]};
    if (!received || u_ring.frame[0] != 8'hC8 || u_ring.frame[1] != CHAN_STATUS || result != 32'd0)
      fail($sformatf("channel 0: status read met by a core reset before its snapshot answered %02h with %08h",
                     u_ring.frame[0], result));
    else
      $display("[%0t] channel 0: status read met by a core reset before its snapshot refused", $time);
    wait_cycles(30);
    rst_n = 1'b1;
    wait_cycles(60);
    repeat (4) @(posedge ring_clk);
  endtask

  // clear channel 0's events by writing ones, and find them clear
  task automatic clear_channel_events();
    logic [31:0] value;
    u_ring.command(2'b01, 1, EVENTS, 32'h0000_001F, 0, value);
    if (value[4:0] != 5'd0) fail($sformatf("channel 0: EVENTS answered %02h to a write of ones", value[4:0]));
    read_channel(0, EVENTS, value);
    if (value[4:0] != 5'd0) fail($sformatf("channel 0: EVENTS %02h after clearing every bit", value[4:0]));
  endtask

  // route changes between live links and away from an unplugged one
  task automatic run_route();
    longint issue [0:1];
    longint response [0:1];
    logic [31:0] value;
    logic [7:0] bytes [0:15];
    bit received;
    int count_before;
    int dense;
    blank_scale = 32;
    prepare_straight("rates", 1);
    add_islands(2, 3);
    expect_from_traffic(2);
    follow(2, 2);
    configure_straight(0, 1, 2'd3);
    link_set(3, 11, -1, 4, 0);
    fork
      link_start(0, 0);
      link_start(1, 250);
      link_start(2, 500);
      link_start(3, 120);
    join_none

    // move channel 0 from link 0 to link 2 while a superblock full of video arrives
    dense = 3;
    while (dense < parsed_superblocks[0] - 4 && video_first[0][dense + 1] - video_first[0][dense] < 400) dense++;
    $display("link 0: superblock %0d holds %0d video groups", dense, video_first[0][dense + 1] - video_first[0][dense]);
    wait_superblock(0, dense + 1);
    wait_cycles(100);
    arm_jump(0, 2, 0, parsed_superblocks[2] - 1, 0);
    issue[0] = frl_tb_pkg::cycle;
    write_top(XBAR_ROUTE, 32'h0000_7656);
    response[0] = frl_tb_pkg::cycle;
    $display("[%0t] channel 0 routed to link 2, write from cycle %0d to %0d", $time, issue[0], response[0]);

    // unplug link 3, then move channel 3 to link 1
    wait_superblock(3, 5);
    wait_cycles(200);
    expect_top(LINK_STATUS, 32'h0000_000F, 32'h0000_0007, "unplugged link");
    arm_jump(3, 1, 0, parsed_superblocks[1] - 1, 1);
    issue[1] = frl_tb_pkg::cycle;
    write_top(XBAR_ROUTE, 32'h0000_5656);
    response[1] = frl_tb_pkg::cycle;
    $display("[%0t] channel 3 routed to link 1, write from cycle %0d to %0d", $time, issue[1], response[1]);

    // refuse an illegal pair and keep the register
    write_channel(1, CHAN_MODE, chan_mode(1, 2, 0, 2'd1), 2);
    write_channel(1, CHAN_MODE, chan_mode(1, 5, 1, 2'd3), 2);
    expect_channel(1, CHAN_MODE, 32'h0000_007F, chan_mode(1, 0, 1, 2'd3), "refused write");
    u_ring.write_register(1, 8'h05, 32'h0000_0001, 3);
    expect_top(ID, 32'hFFFF_FFFF, 32'h4652_4C00, "top node");
    for (int c = 0; c < 4; c++) expect_channel(c, ID, 32'hFFFF_FFFF, 32'h4652_4C01, "channel node");

    // pass a frame beyond the last node
    bytes[0] = 8'h46;
    bytes[1] = 8'h1F;
    for (int i = 2; i < 6; i++) bytes[i] = 8'h00;
    u_ring.send_raw(bytes, 6, received, count_before);
    if (!received || u_ring.frame_length != 6 || u_ring.frame[0] != 8'h41)
      fail($sformatf("ring: a frame for hop 6 left as %02h after %0d bytes", u_ring.frame[0], u_ring.frame_length));

    // discard a short frame without a response
    bytes[0] = 8'h80;
    u_ring.send_raw(bytes, 5, received, count_before);
    if (received) fail($sformatf("ring: a 5-byte frame gave a frame of %0d bytes", u_ring.frame_length));
    expect_top(ID, 32'hFFFF_FFFF, 32'h4652_4C00, "after a short frame");
    check_channel_frames();

    // stop channel 1 in mid-traffic and start it again
    wait_superblock(1, 6);
    wait_cycles(300);
    disable_phase(1, 0, 1, 2'd3);

    wait_links(4);
    drain(20000);
    check_complete();
    check_route(0, issue[0], response[0], 0);
    check_route(3, issue[1], response[1], 1);
    expect_top_events(32'h0000_F0FF, 32'h0000_0008, "route");
    for (int c = 0; c < 3; c++) check_channel_status(c, 32'd0);
  endtask

  // superblocks of a link that a stream position or target leaves open
  function automatic void superblock_window(input int c, input bit target, output int low, output int high);
    low = 0;
    high = SB_MAX;
    for (int kind = 0; kind < 2; kind++) begin
      int k;
      int first;
      int last;
      if (jump_target[c][kind] < 0) continue;
      if (target) begin
        k = jump_link[c];
        last = jump_target[c][kind];
        first = last;
        while (first > 0 && first_item(kind, k, first - 1) == first_item(kind, k, last)) first--;
      end else begin
        k = jump_from_link[c][kind];
        if (!boundary_range(kind, k, jump_from_index[c][kind], first, last)) begin
          first = 0;
          last = SB_MAX;
        end
      end
      if (first > low) low = first;
      if (last < high) high = last;
    end
  endfunction

  // hold a route change to the superblock schedule of both links
  function automatic void check_route(input int c, input longint issue, input longint response, input bit unplugged);
    int old_low;
    int old_high;
    int new_low;
    int new_high;
    int old_link;
    int new_link;
    bit found;
    localparam int RELEASE = 256;
    localparam int SLACK = 40;
    if (jump_target[c][0] < 0 && jump_target[c][1] < 0) begin
      fail($sformatf("channel %0d: never joined link %0d", c, jump_link[c]));
      return;
    end
    new_link = jump_link[c];
    old_link = jump_from_link[c][0];
    superblock_window(c, 1, new_low, new_high);
    found = 0;
    if (unplugged) begin
      for (int s2 = new_low; s2 <= new_high; s2++)
        if (link_block0_end(new_link, s2) + RELEASE + SLACK >= issue
            && (s2 == 0 || link_block0_end(new_link, s2 - 1) + RELEASE <= response + SLACK))
          found = 1;
      $display("channel %0d: joined link %0d at superblock %0d to %0d", c, new_link, new_low, new_high);
    end else begin
      superblock_window(c, 0, old_low, old_high);
      for (int s1 = old_low; s1 <= old_high; s1++) begin
        if (link_block0_end(old_link, s1) + RELEASE + SLACK < issue) continue;
        if (s1 > 0 && link_block0_end(old_link, s1 - 1) + RELEASE > response + SLACK) continue;
        for (int s2 = new_low; s2 <= new_high; s2++) begin
          longint old_time;
          longint new_time;
          longint earlier;
          old_time = link_block0_end(old_link, s1);
          new_time = link_block0_end(new_link, s2);
          earlier = s2 > 0 ? link_block0_end(new_link, s2 - 1) : -1000;
          if (new_time + 8 > old_time && earlier < old_time + 8) found = 1;
        end
      end
      $display("channel %0d: left link %0d before superblock %0d to %0d, joined link %0d at %0d to %0d", c,
               old_link, old_low, old_high, new_link, new_low, new_high);
    end
    if (!found)
      fail($sformatf("channel %0d: route change between cycles %0d and %0d took the wrong superblocks", c, issue,
                     response));
  endfunction

  // register tests

  // write and read back every configuration register with varied patterns
  task automatic check_register_patterns();
    logic [31:0] route_patterns [0:3] = '{32'h0000_7777, 32'h0000_5252, 32'h0000_2525, 32'h0000_0000};
    logic [31:0] pace_patterns [0:3] = '{32'h03FF_03FF, 32'h02AA_0155, 32'h0155_02AA, 32'h0300_0010};
    logic [31:0] scale_patterns [0:3] = '{32'h0000_03FF, 32'h0000_02AA, 32'h0000_0155, 32'h0000_0100};
    logic [31:0] mode_patterns [0:2];
    mode_patterns[0] = chan_mode(0, 3, 1, 2'd3);
    mode_patterns[1] = chan_mode(0, 1, 0, 2'd2);
    mode_patterns[2] = 32'd0;
    $display("[%0t] register patterns", $time);

    // top node
    for (int i = 0; i < 4; i++) begin
      write_top(XBAR_ROUTE, route_patterns[i]);
      expect_top(XBAR_ROUTE, 32'hFFFF_FFFF, route_patterns[i], "register patterns");
    end
    for (int i = 0; i < 2; i++) begin
      write_top(FEC_CTRL, 32'(i));
      expect_top(FEC_CTRL, 32'hFFFF_FFFF, 32'(i), "register patterns");
    end

    // channel nodes
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        write_channel(c, PACE, pace_patterns[i]);
        expect_channel(c, PACE, 32'hFFFF_FFFF, pace_patterns[i], "register patterns");
        write_channel(c, BLANK_SCALE, scale_patterns[i]);
        expect_channel(c, BLANK_SCALE, 32'hFFFF_FFFF, scale_patterns[i], "register patterns");
      end
      for (int i = 0; i < 3; i++) begin
        write_channel(c, CHAN_MODE, mode_patterns[i]);
        expect_channel(c, CHAN_MODE, 32'hFFFF_FFFF, mode_patterns[i], "register patterns");
      end
    end
  endtask

  // hold core writes to the crossing that must finish before their response
  // The node must see the core's acknowledge rise and then fall, on two later ring
  // edges, so a core write takes at least two ring cycles longer than an ID read.
  task automatic check_write_latency();
    logic [31:0] value;
    int id_latency;
    for (int node = 0; node < 5; node++) begin
      u_ring.read_register(node, ID, 0, value);
      id_latency = u_ring.last_latency;
      if (node == TOP_HOP) write_top(FEC_CTRL, 32'h0000_0001);
      else write_channel(node - 1, BLANK_SCALE, 32'h0000_0100);
      $display("node %0d: ID read answered after %0d ring cycles, core write after %0d", node, id_latency,
               u_ring.last_latency);
      if (u_ring.last_latency < id_latency + 2)
        fail($sformatf("node %0d: core write answered after %0d ring cycles, before the crossing could finish",
                       node, u_ring.last_latency));
    end
  endtask

  // status tests

  // position of a link, in words since its first start word
  function automatic longint link_word(input int k);
    case (k)
      0: return longint'(u_link0.superblock) * 511 + u_link0.word_index;
      1: return longint'(u_link1.superblock) * 511 + u_link1.word_index;
      2: return longint'(u_link2.superblock) * 511 + u_link2.word_index;
      default: return longint'(u_link3.superblock) * 511 + u_link3.word_index;
    endcase
  endfunction

  // link word that carries the last character of a payload group
  function automatic longint payload_word(input int index);
    int superblock;
    int character;
    superblock = index / SUPERBLOCK_GROUPS;
    character = 4 * (index % SUPERBLOCK_GROUPS) + 3;
    character = BLOCK_CHARACTERS * (character / BLOCK_PAYLOAD) + character % BLOCK_PAYLOAD;
    return longint'(superblock) * 511 + character / 4 + 1;
  endfunction

  // find the uncut line ends of a link and the video header after each
  function automatic int find_lines(input int k, output int line_end [0:63], output int next_header [0:63]);
    int lines = 0;
    for (int i = 0; i < 64; i++) next_header[i] = -1;
    for (int s = 0; s < link_superblocks(k); s++) begin
      int g;
      g = 0;
      while (g < SUPERBLOCK_GROUPS) begin
        logic [63:0] header;
        int available;
        int index;
        index = s * SUPERBLOCK_GROUPS + g;
        header = link_traffic(k, index);
        available = SUPERBLOCK_GROUPS - g - 1;
        if (header[15:14] == 2'b01 && header[8:0] != 9'd0) begin
          if (lines > 0 && next_header[lines - 1] < 0) next_header[lines - 1] = index;
          if (int'(header[8:0]) <= available) begin
            if (header[13] && lines < 64) begin
              line_end[lines] = index + int'(header[8:0]);
              lines++;
            end
            g += 1 + int'(header[8:0]);
          end else begin
            g = SUPERBLOCK_GROUPS;
          end
        end else if (header[15:14] == 2'b10 && available >= ISLAND_GROUPS) begin
          g += 1 + ISLAND_GROUPS;
        end else if (header[15:14] == 2'b10) begin
          g = SUPERBLOCK_GROUPS;
        end else begin
          g++;
        end
      end
    end
    return lines;
  endfunction

  // read IN_BLANK and LINE_COUNT while a line arrives, when both are known from the traffic
  // A read starts 500 words after the line's first header left the link, later than
  // any release of it, and 200 words before its line end leaves the link.
  // With alternate set, channel c takes only the lines n where n + c is odd.
  task automatic check_line_status(input int channels, input bit alternate);
    int line_end [0:3][0:63];
    int next_header [0:3][0:63];
    int lines [0:3];
    longint target_word [0:3][0:63];
    longint last_word [0:3][0:63];
    int next_line [0:3];
    logic [31:0] value;
    for (int c = 0; c < channels; c++) begin
      int ends [0:63];
      int headers [0:63];
      lines[c] = find_lines(stream_link[c][0], ends, headers);
      for (int n = 0; n < 64; n++) begin
        line_end[c][n] = ends[n];
        next_header[c][n] = headers[n];
      end
      for (int n = 1; n < lines[c]; n++) begin
        target_word[c][n] = payload_word(next_header[c][n - 1]) + 500;
        last_word[c][n] = payload_word(line_end[c][n]) - 200;
      end
      next_line[c] = 1;
    end

    // take the lines in the order they arrive
    forever begin
      int c;
      int k;
      int n;
      int blanking;
      longint soonest;
      longint late;
      c = -1;
      soonest = 0;
      for (int i = 0; i < channels; i++) begin
        longint left;
        while (alternate && next_line[i] < lines[i] && (next_line[i] + i) % 2 == 0) next_line[i]++;
        if (next_line[i] >= lines[i]) continue;
        left = target_word[i][next_line[i]] - link_word(stream_link[i][0]);
        if (c < 0 || left < soonest) begin
          c = i;
          soonest = left;
        end
      end
      if (c < 0) break;
      k = stream_link[c][0];
      n = next_line[c];
      next_line[c]++;
      while (link_word(k) < target_word[c][n]) @(posedge clk);
      late = link_word(k) - last_word[c][n];
      if (late > 0) begin
        fail($sformatf("channel %0d: the status read of line %0d started %0d words too late", c, n, late));
        continue;
      end
      blanking = next_header[c][n - 1] - line_end[c][n - 1] - 1;
      read_channel(c, IN_BLANK, value);
      $display("[%0t] channel %0d: line %0d arriving, IN_BLANK %0d, expected %0d", $time, c, n, value[15:0],
               blanking);
      if (value[15:0] != 16'(blanking))
        fail($sformatf("channel %0d: IN_BLANK reads %0d during line %0d, the blanking before it is %0d", c,
                       value[15:0], n, blanking));
      read_channel(c, LINE_COUNT, value);
      if (value[15:0] != 16'(n))
        fail($sformatf("channel %0d: LINE_COUNT says %0d lines received during line %0d, expected %0d", c,
                       value[15:0], n, n));
    end
  endtask

  // disable tests

  bit quiet [0:3] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      if (quiet[c] && tx_valid[c] === 1'b1) fail($sformatf("channel %0d: output word while disabled", c));
  end

  function automatic bit monitor_between(input int c);
    case (c)
      0: return !gen_lane[0].u_monitor.in_superblock || gen_lane[0].u_monitor.awaiting_start;
      1: return !gen_lane[1].u_monitor.in_superblock || gen_lane[1].u_monitor.awaiting_start;
      2: return !gen_lane[2].u_monitor.in_superblock || gen_lane[2].u_monitor.awaiting_start;
      default: return !gen_lane[3].u_monitor.in_superblock || gen_lane[3].u_monitor.awaiting_start;
    endcase
  endfunction

  // tell a decoder that the next start word follows a pause
  function automatic void monitor_pause(input int c);
    case (c)
      0: gen_lane[0].u_monitor.mode_known = 0;
      1: gen_lane[1].u_monitor.mode_known = 0;
      2: gen_lane[2].u_monitor.mode_known = 0;
      default: gen_lane[3].u_monitor.mode_known = 0;
    endcase
  endfunction

  // disable channel c in mid-traffic, then enable it again on the same link
  task automatic disable_phase(input int c, input int format, input bit four_lanes, input logic [1:0] rate);
    longint limit;
    longint issue;
    longint response;
    int rejoin;
    expect_channel(c, CHAN_STATUS, 32'h0001_0000, 32'h0001_0000, "before disable");

    // stop the channel, let the output finish its superblock
    issue = frl_tb_pkg::cycle;
    write_channel(c, CHAN_MODE, chan_mode(0, format, four_lanes, rate));
    response = frl_tb_pkg::cycle;
    $display("[%0t] channel %0d: disabled, write from cycle %0d to %0d", $time, c, issue, response);
    limit = frl_tb_pkg::cycle + 1000 + (SUPERBLOCK_CHARACTERS / (four_lanes ? 4 : 3) + 1) * 18 / rate_gbps(rate);
    while (!monitor_between(c) && frl_tb_pkg::cycle < limit) @(posedge clk);
    if (!monitor_between(c)) fail($sformatf("channel %0d: output superblock not finished after the disable", c));
    $display("[%0t] channel %0d: output stopped at a superblock end", $time, c);
    quiet[c] = 1;
    monitor_pause(c);
    wait_cycles(300);
    expect_channel(c, CHAN_STATUS, 32'h0001_07FF, 32'd0, "after disable");
    wait_cycles(1200);

    // enable again, expecting a superblock at once and input from a start group
    rejoin = link_sent(stream_link[c][0]);
    arm_jump(c, stream_link[c][0], rejoin > 0 ? rejoin - 1 : 0, rejoin + 1, 1);
    quiet[c] = 0;
    issue = frl_tb_pkg::cycle;
    write_channel(c, CHAN_MODE, chan_mode(1, format, four_lanes, rate));
    response = frl_tb_pkg::cycle;
    $display("[%0t] channel %0d: enabled again, write from cycle %0d to %0d", $time, c, issue, response);
    wait_cycles(64);
    if (monitor_last_start(c) <= issue)
      fail($sformatf("channel %0d: no superblock started within 64 cycles of the enable", c));
  endtask

  // repeated disables

  localparam int STOPS = 12;
  localparam int STOP_QUIET = 100;
  localparam int RESUME_CYCLES = 650;
  localparam int CROSSING_CYCLES = 4;

  // mode of each channel in the run
  int stop_format [0:3];
  bit stop_four_lanes [0:3];
  logic [1:0] stop_rate [0:3];

  // disable state of each channel
  int stop_count [0:3] = '{default: 0};
  bit stop_pending [0:3] = '{default: 0};
  bit stopped [0:3] = '{default: 0};
  longint stop_time [0:3];
  int stop_first [0:3];
  int stop_target [0:3];
  int stop_response [0:3];
  int stop_superblock [0:3];
  longint stop_limit [0:3];
  int between_cycles [0:3] = '{default: 0};
  longint enable_issue [0:3] = '{default: 0};
  longint enable_check [0:3] = '{default: 0};
  int line_difference [0:3] = '{default: 0};

  // counts for the report
  int stops_near_end [0:3] = '{default: 0};
  int stops_in_target [0:3] = '{default: 0};
  int stops_inside_line [0:3] = '{default: 0};

  // kind of the last payload group at each channel's lanes
  bit line_open [0:3] = '{default: 0};
  int video_seen [0:3] = '{default: 0};
  int ends_seen [0:3] = '{default: 0};
  int groups_seen [0:3] = '{default: 0};

  function automatic void monitor_groups(input int c, output int video, output int line_ends, output int total);
    case (c)
      0: begin
        video = gen_lane[0].u_monitor.video_groups;
        line_ends = gen_lane[0].u_monitor.line_ends;
        total = video + gen_lane[0].u_monitor.island_groups + gen_lane[0].u_monitor.gap_groups;
      end
      1: begin
        video = gen_lane[1].u_monitor.video_groups;
        line_ends = gen_lane[1].u_monitor.line_ends;
        total = video + gen_lane[1].u_monitor.island_groups + gen_lane[1].u_monitor.gap_groups;
      end
      2: begin
        video = gen_lane[2].u_monitor.video_groups;
        line_ends = gen_lane[2].u_monitor.line_ends;
        total = video + gen_lane[2].u_monitor.island_groups + gen_lane[2].u_monitor.gap_groups;
      end
      default: begin
        video = gen_lane[3].u_monitor.video_groups;
        line_ends = gen_lane[3].u_monitor.line_ends;
        total = video + gen_lane[3].u_monitor.island_groups + gen_lane[3].u_monitor.gap_groups;
      end
    endcase
  endfunction

  // note whether the last payload group was video short of its line end
  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      int video;
      int line_ends;
      int total;
      monitor_groups(c, video, line_ends, total);
      if (total != groups_seen[c]) line_open[c] = video != video_seen[c] && line_ends == ends_seen[c];
      video_seen[c] = video;
      ends_seen[c] = line_ends;
      groups_seen[c] = total;
    end
  end

  // settle each disabled channel once its lanes have been idle for 30 cycles
  // At the rates of the run, a running channel's lanes never idle for more than 2 cycles.
  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (stop_pending[c]) begin
        between_cycles[c] = monitor_between(c) ? between_cycles[c] + 1 : 0;
        if (between_cycles[c] == 30 || frl_tb_pkg::cycle >= stop_limit[c]) begin
          if (between_cycles[c] < 30)
            fail($sformatf("channel %0d: output still running 3,000 cycles after disable %0d", c, stop_count[c]));
          stop_superblock[c] = monitor_superblocks(c) - 1;
          if (stop_superblock[c] > stop_response[c])
            fail($sformatf("channel %0d: output ran to superblock %0d, past superblock %0d of the disable's answer", c,
                           stop_superblock[c], stop_response[c]));
          if (stop_superblock[c] == stop_target[c]) stops_in_target[c]++;
          if (line_open[c]) stops_inside_line[c]++;
          quiet[c] = 1;
          monitor_pause(c);
          stop_time[c] = frl_tb_pkg::cycle;
          stop_pending[c] = 0;
          stopped[c] = 1;
        end
      end
      if (enable_check[c] > 0 && frl_tb_pkg::cycle >= enable_check[c]) begin
        if (monitor_last_start(c) <= enable_issue[c])
          fail($sformatf("channel %0d: no superblock started within 64 cycles of the enable", c));
        enable_check[c] = 0;
      end
    end
  end

  function automatic real superblock_cycles(input bit four_lanes, input logic [1:0] rate);
    return real'(1 + SUPERBLOCK_CHARACTERS / (four_lanes ? 4 : 3)) * 18.0 / real'(rate_gbps(rate));
  endfunction

  // cycles before its output superblock ends at which stop n of channel c falls
  // Seven of the twelve moments lie in the last 100 cycles and five are spread
  // over the rest. Every channel takes each moment once, from its own first one.
  function automatic int stop_offset(input int c, input int n);
    int moment;
    moment = (n + 3 * c) % STOPS;
    if (moment < 7) return 10 + 14 * moment;
    return int'(superblock_cycles(stop_four_lanes[c], stop_rate[c]) * real'(moment - 6) / 6.0);
  endfunction

  // earliest cycle at a rising ring edge to start a disable of channel c that
  // the core takes offset cycles before an output superblock ends
  // The write's first byte is sampled one ring cycle after it starts, the node of
  // hop h acts 8 + h ring edges later, and the core takes the set a few cycles after.
  function automatic longint stop_due(input int c, input int offset, output int superblock);
    real length;
    longint lead;
    longint start;
    int index;
    length = superblock_cycles(stop_four_lanes[c], stop_rate[c]);
    lead = longint'(real'(10 * (c + 10)) / period_ns) + CROSSING_CYCLES;
    start = monitor_last_start(c);
    index = monitor_superblocks(c) - (monitor_between(c) ? 1 : 0);
    superblock = index < stop_first[c] ? stop_first[c] : index;
    while (start + longint'(real'(superblock - index + 1) * length) - offset - lead <= frl_tb_pkg::cycle)
      superblock++;
    return start + longint'(real'(superblock - index + 1) * length) - offset - lead;
  endfunction

  // compare the lines sent of LINE_COUNT with the line-end packets seen at the lanes
  // A difference fails when it changes, so that a miscount fails at the stop that
  // made it and not at every later one, and at the end when it is not zero.
  task automatic check_lines_sent(input int c, input string when, input bit final_check, output logic [31:0] value);
    int seen;
    int difference;
    read_channel(c, LINE_COUNT, value);
    seen = monitor_line_ends(c);
    difference = int'(value[31:16]) - seen % 65536;
    $display("[%0t] channel %0d: %s, LINE_COUNT %0d received %0d sent, %0d line ends seen", $time, c, when,
             value[15:0], value[31:16], seen);
    if (difference != line_difference[c] || (final_check && difference != 0))
      fail($sformatf("channel %0d: %s, LINE_COUNT says %0d lines sent, %0d packets with a line end left the lanes",
                     c, when, value[31:16], seen));
    line_difference[c] = difference;
    if (value[15:0] < value[31:16])
      fail($sformatf("channel %0d: %s, LINE_COUNT says %0d lines received, fewer than %0d sent", c, when,
                     value[15:0], value[31:16]));
  endtask

  // disable channel c so that the core takes it offset cycles before superblock ends
  // The output must end the superblock that runs when the write is answered, or
  // an earlier one. Between two superblocks, the next one counts as running.
  task automatic stop_channel(input int c, input int offset, input int superblock);
    write_channel(c, CHAN_MODE, chan_mode(0, stop_format[c], stop_four_lanes[c], stop_rate[c]));
    stop_count[c]++;
    if (offset <= 100) stops_near_end[c]++;
    stop_target[c] = superblock;
    stop_response[c] = monitor_superblocks(c);
    $display("[%0t] channel %0d: disable %0d due %0d cycles before superblock %0d ends, answered in superblock %0d",
             $time, c, stop_count[c], offset, superblock, stop_response[c]);
    stop_limit[c] = frl_tb_pkg::cycle + 3000;
    between_cycles[c] = 0;
    stop_pending[c] = 1;
  endtask

  // check the line counts of a stopped channel and enable it again
  task automatic resume_channel(input int c);
    int k;
    int rejoin;
    string place;
    logic [31:0] value;
    k = stream_link[c][0];
    place = line_open[c] ? " inside a line" : "";
    check_lines_sent(c, $sformatf("stop %0d after superblock %0d%s", stop_count[c], stop_superblock[c], place), 0,
                     value);
    rejoin = link_sent(k);
    arm_jump(c, k, rejoin > 0 ? rejoin - 1 : 0, rejoin + 1, 1);
    quiet[c] = 0;
    stopped[c] = 0;
    enable_issue[c] = frl_tb_pkg::cycle;
    write_channel(c, CHAN_MODE, chan_mode(1, stop_format[c], stop_four_lanes[c], stop_rate[c]));
    enable_check[c] = frl_tb_pkg::cycle + 64;
    stop_first[c] = monitor_superblocks(c) + 1;
  endtask

  // disable every channel many times with short lines, at moments spread over the output superblock
  // Channels 1 and 3 hold video until its line end is buffered, so that every
  // video packet they send takes a whole line or the rest of one. Each enable
  // allows the stream check to jump to the start of a superblock.
  task automatic run_disable_lines();
    bit traffic_left;
    logic [31:0] value;
    blank_scale = 48;
    prepare_straight("short", 1);
    write_top(XBAR_ROUTE, 32'h0000_7654);
    for (int c = 0; c < 4; c++) begin
      stop_format[c] = 2;
      stop_four_lanes[c] = 1;
      stop_rate[c] = c == 0 || c == 3 ? 2'd3 : 2'd2;
      write_channel(c, BLANK_SCALE, 32'(blank_scale));
      if (c % 2 == 1) write_channel(c, PACE, 32'h0300_0060);
      mode_old[c] = mode_bits(stop_four_lanes[c], stop_rate[c]);
      set_mode(c, stop_format[c], stop_four_lanes[c], stop_rate[c]);
    end
    fork
      link_start(0, 0);
      link_start(1, 211);
      link_start(2, 397);
      link_start(3, 601);
    join_none

    // let lines reach every channel
    for (int k = 0; k < 4; k++) wait_superblock(k, 2);
    for (int c = 0; c < 4; c++) stop_first[c] = monitor_superblocks(c) + 1;

    // take the earliest disable due, at most two stops ahead of the channel with the fewest, and enable
    // stopped channels in between
    traffic_left = 1;
    forever begin
      int next;
      int waiting;
      int superblock;
      int fewest;
      longint due;
      bit busy;
      busy = 0;
      fewest = STOPS;
      for (int c = 0; c < 4; c++) begin
        busy |= stop_count[c] < STOPS || stop_pending[c] || stopped[c];
        if (stop_count[c] < fewest) fewest = stop_count[c];
      end
      if (!busy) break;
      for (int k = 0; k < 4; k++)
        if (link_sent(k) >= link_superblocks(k) - 8) traffic_left = 0;

      // find the stopped channel that has waited longest
      waiting = -1;
      for (int c = 0; c < 4; c++)
        if (stopped[c] && (waiting < 0 || stop_time[c] < stop_time[waiting])) waiting = c;

      // find the running channel whose next disable is due first
      next = -1;
      due = 0;
      for (int c = 0; c < 4; c++) begin
        longint channel_due;
        int channel_superblock;
        if (!traffic_left || stopped[c] || stop_pending[c] || stop_count[c] > fewest + 1 || stop_count[c] >= STOPS)
          continue;
        if (monitor_last_start(c) <= enable_issue[c]) continue;
        channel_due = stop_due(c, stop_offset(c, stop_count[c]), channel_superblock);
        if (next < 0 || channel_due < due) begin
          next = c;
          due = channel_due;
          superblock = channel_superblock;
        end
      end

      // enable when there is time before the next disable, or after 1,500 cycles of waiting
      if (waiting >= 0) begin
        longint ready;
        ready = stop_time[waiting] + STOP_QUIET;
        if (next < 0 || ready + RESUME_CYCLES < due || frl_tb_pkg::cycle > ready + 1500) begin
          while (frl_tb_pkg::cycle < ready) @(posedge clk);
          resume_channel(waiting);
          continue;
        end
      end

      // look again while an enable would still fit before the disable
      if (next >= 0 && due - frl_tb_pkg::cycle > RESUME_CYCLES) begin
        wait_cycles(20);
        continue;
      end

      if (next >= 0) begin
        while (frl_tb_pkg::cycle < due) @(posedge ring_clk);
        stop_channel(next, stop_offset(next, stop_count[next]), superblock);
      end else if (!traffic_left && !(stop_pending[0] || stop_pending[1] || stop_pending[2] || stop_pending[3])) begin
        break;
      end else begin
        wait_cycles(10);
      end
    end

    // check the counts once the links have finished and the channels drained
    wait_links(4);
    drain(40000);
    check_complete();
    for (int c = 0; c < 4; c++) begin
      string stops;
      check_lines_sent(c, "at the end", 1, value);
      stops = $sformatf("%0d stops, %0d due in the last 100 cycles, %0d ending the superblock due, %0d inside a line",
                        stop_count[c], stops_near_end[c], stops_in_target[c], stops_inside_line[c]);
      $display("channel %0d: %s, LINE_COUNT %0d received %0d sent, %0d line ends seen", c, stops, value[15:0],
               value[31:16], monitor_line_ends(c));
      if (stop_count[c] < STOPS)
        fail($sformatf("channel %0d: the traffic ran out after %0d of %0d disables", c, stop_count[c], STOPS));
    end
    expect_top_events(32'h0000_FFFF, 32'd0, "disable lines");
  endtask

  // reset tests

  // meet one ring command with the start of a core reset, offset_ns after its first byte
  task automatic command_meets_reset(input int hop, input bit write, input logic [7:0] address,
                                     input logic [31:0] value, input int offset_ns, output int status);
    logic [7:0] bytes [0:15];
    logic [31:0] previous;
    logic [31:0] current;
    logic [31:0] result;
    bit received;
    int count_before;
    if (write) u_ring.read_register(hop, address, 0, previous);
    bytes[0] = {write ? 2'b01 : 2'b10, 3'b000, 3'(hop)};
    bytes[1] = address;
    for (int i = 0; i < 4; i++) bytes[2 + i] = write ? value[8 * i +: 8] : 8'h00;
    @(negedge ring_clk);
    fork
      u_ring.send_raw(bytes, 6, received, count_before);
      begin
        #(offset_ns * 1ns);
        rst_n = 1'b0;
      end
    join

    // accept done or refused, each with its own outcome
    status = int'(u_ring.frame[0][5:3]);
    result = {u_ring.frame[5], u_ring.frame[4], u_ring.frame[3], u_ring.frame[2]};
    if (!received || u_ring.frame_length != 6 || u_ring.frame[0][7:6] != 2'b11 || u_ring.frame[1] != address)
      fail($sformatf("hop %0d: no proper response to a %s meeting a core reset %0d ns after its start", hop,
                     write ? "write" : "read", offset_ns));
    else if (status > 1)
      fail($sformatf("hop %0d: %s meeting a core reset answered with status %0d", hop, write ? "write" : "read",
                     status));
    else if (!write && status == 1 && result != 32'd0)
      fail($sformatf("hop %0d: refused status read answered %08h", hop, result));
    else if (!write && status == 0 && hop != TOP_HOP && (result & 32'h0001_07FF) != 32'h0001_0000)
      fail($sformatf("hop %0d: status read meeting a core reset answered %08h, not the enabled and empty channel",
                     hop, result));
    else if (write && result != (status == 0 ? value : previous))
      fail($sformatf("hop %0d: write of %08h over %08h meeting a core reset answered %08h with status %0d", hop,
                     value, previous, result, status));
    wait_cycles(30);
    rst_n = 1'b1;

    // read status again once the core has loaded
    wait_cycles(60);
    repeat (4) @(posedge ring_clk);
    u_ring.read_register(hop, hop == TOP_HOP ? LINK_STATUS : CHAN_STATUS, 0, current);
    if (hop != TOP_HOP && (current & 32'h0001_07FF) != 32'h0001_0000)
      fail($sformatf("hop %0d: CHAN_STATUS reads %08h after the core reset, not the enabled and empty channel", hop,
                     current));
    if (write) begin
      u_ring.read_register(hop, address, 0, current);
      if (current != (status == 0 ? value : previous))
        fail($sformatf("hop %0d: register %02h holds %08h after a write answered with status %0d", hop,
                       address, current, status));
    end
  endtask

  // sweep the reset across the command, reads and writes at the top and a channel node
  task automatic sweep_command_reset();
    int outcomes [0:1];
    $display("[%0t] ring commands meeting a core reset", $time);
    for (int hop = 0; hop < 2; hop++) begin
      for (int write = 0; write < 2; write++) begin
        outcomes = '{0, 0};
        for (int offset = 40; offset <= 130; offset += 10) begin
          logic [7:0] address;
          logic [31:0] value;
          int status;
          if (hop == TOP_HOP) begin
            address = write ? FEC_CTRL : LINK_STATUS;
            value = 32'((offset / 10) % 2);
          end else begin
            address = write ? BLANK_SCALE : CHAN_STATUS;
            value = (offset / 10) % 2 ? 32'h0000_0048 : 32'h0000_0040;
          end
          command_meets_reset(hop, write[0], address, value, offset, status);
          outcomes[status % 2]++;
        end
        $display("hop %0d: %0d %s done and %0d refused across the reset", hop, outcomes[0],
                 write ? "writes" : "reads", outcomes[1]);
      end
    end
    write_top(FEC_CTRL, 32'h0000_0001);
    write_channel(0, BLANK_SCALE, 32'(blank_scale));
  endtask

  // blanking tests

  function automatic int monitor_blanking(input int c, input int n);
    case (c)
      0: return gen_lane[0].u_monitor.blanking_after[n];
      1: return gen_lane[1].u_monitor.blanking_after[n];
      2: return gen_lane[2].u_monitor.blanking_after[n];
      default: return gen_lane[3].u_monitor.blanking_after[n];
    endcase
  endfunction

  // hold the output's blanking after each line end to the blank target
  // Catch-up must be out of reach (high water above any occupancy reached), and
  // from the second line end on the target comes from some measured input line.
  task automatic check_output_blanking(input int c, input int scale);
    int line_end [0:63];
    int next_header [0:63];
    int lines;
    int least;
    int target;
    int checked;
    lines = find_lines(stream_link[c][0], line_end, next_header);
    least = -1;
    for (int n = 0; n < lines; n++) begin
      int blanking;
      if (next_header[n] < 0) continue;
      blanking = next_header[n] - line_end[n] - 1;
      if (least < 0 || blanking < least) least = blanking;
    end
    target = least * scale / 256;
    checked = 0;
    for (int n = 1; n < 64 && n < monitor_line_ends(c); n++) begin
      if (monitor_blanking(c, n) < 0) continue;
      checked++;
      if (monitor_blanking(c, n) < target)
        fail($sformatf("channel %0d: %0d blanking groups after output line %0d, the blank target is at least %0d",
                       c, monitor_blanking(c, n), n, target));
    end
    $display("channel %0d: blanking after %0d output line ends held to at least %0d groups", c, checked, target);
    if (checked == 0) fail($sformatf("channel %0d: no output blanking to check", c));
  endtask

  // catch-up tests

  function automatic longint monitor_line_end_time(input int c, input int n);
    case (c)
      0: return gen_lane[0].u_monitor.line_end_time[n];
      1: return gen_lane[1].u_monitor.line_end_time[n];
      2: return gen_lane[2].u_monitor.line_end_time[n];
      default: return gen_lane[3].u_monitor.line_end_time[n];
    endcase
  endfunction

  // cycle at which a link sent the word that carries a payload group
  function automatic longint payload_time(input int k, input int index);
    longint word;
    word = payload_word(index);
    return link_start_time(k, int'(word / 511)) + (word % 511) * 3 / 2;
  endfunction

  // with catch-up always called, video follows a line end once the stored islands are sent
  // A line end counts only when the next line's video left the link 1,000 cycles before
  // the line end reached the lanes, so that it was buffered when the schedule chose.
  task automatic check_catch_up(input int c, input int target);
    int line_end [0:63];
    int next_header [0:63];
    int lines;
    int checked;
    lines = find_lines(stream_link[c][0], line_end, next_header);
    checked = 0;
    if (lost_lines[c] != 0) fail($sformatf("channel %0d: lines lost, so output lines cannot be matched", c));
    for (int n = 0; n < lines && n < monitor_line_ends(c) && n < 64; n++) begin
      if (next_header[n] < 0 || monitor_blanking(c, n) < 0) continue;
      if (payload_time(stream_link[c][0], next_header[n] + 1) + 1000 > monitor_line_end_time(c, n)) continue;
      checked++;
      if (monitor_blanking(c, n) > 4 * (ISLAND_GROUPS + 1) + 1)
        fail($sformatf("channel %0d: %0d blanking groups after output line %0d under catch-up", c,
                       monitor_blanking(c, n), n));
    end
    $display("channel %0d: catch-up held %0d line ends to at most %0d blanking groups, against a target of %0d",
             c, checked, 4 * (ISLAND_GROUPS + 1) + 1, target);
    if (checked == 0) fail($sformatf("channel %0d: no line end with video waiting", c));
  endtask

  // hold the blanking after each output line end to the input measure in force when it was sent
  // The measure after input line m is in force once the header that ends it left the
  // link 1,000 cycles before the output line end. Line ends near a later header are skipped.
  task automatic check_blank_target(input int c, input int scale, input int least_target);
    int line_end [0:63];
    int next_header [0:63];
    int lines;
    int k;
    int checked;
    int largest;
    k = stream_link[c][0];
    lines = find_lines(k, line_end, next_header);
    checked = 0;
    largest = -1;
    for (int n = 0; n < monitor_line_ends(c) && n < 64; n++) begin
      longint sent;
      int measured;
      bit unsure;
      int target;
      if (monitor_blanking(c, n) < 0) continue;
      sent = monitor_line_end_time(c, n);
      measured = -1;
      unsure = 0;
      for (int m = 0; m < lines; m++) begin
        if (next_header[m] < 0) continue;
        if (payload_time(k, next_header[m]) + 1000 <= sent) measured = m;
        else if (payload_time(k, next_header[m]) <= sent) unsure = 1;
      end
      if (measured < 0 || unsure) continue;
      target = (next_header[measured] - line_end[measured] - 1) * scale / 256;
      checked++;
      if (target > largest) largest = target;
      if (monitor_blanking(c, n) < target)
        fail($sformatf("channel %0d: %0d blanking groups after output line %0d, the blank target is %0d", c,
                       monitor_blanking(c, n), n, target));
    end
    $display("channel %0d: blanking after %0d output line ends held to targets up to %0d groups", c, checked,
             largest);
    if (largest < least_target)
      fail($sformatf("channel %0d: no output line end with a blank target of %0d groups or more", c, least_target));
  endtask

  // overflow tests

  // rebuild the expected streams of link k from its traffic
  function automatic void expect_from_traffic(input int k);
    int video = 0;
    int island = 0;
    int line_ends = 0;
    for (int s = 0; s < link_superblocks(k); s++) begin
      int g;
      video_first[k][s] = video;
      island_first[k][s] = island;
      g = 0;
      while (g < SUPERBLOCK_GROUPS) begin
        logic [63:0] header;
        int available;
        header = link_traffic(k, s * SUPERBLOCK_GROUPS + g);
        available = SUPERBLOCK_GROUPS - g - 1;
        if (header[15:14] == 2'b01 && header[8:0] != 9'd0) begin
          int taken;
          bit cut;
          cut = int'(header[8:0]) > available;
          taken = cut ? available : int'(header[8:0]);
          for (int i = 1; i <= taken; i++) begin
            expected_video[k][video] = {i == 1 && video == video_first[k][s], header[13] && !cut && i == taken,
                                        link_traffic(k, s * SUPERBLOCK_GROUPS + g + i)};
            line_ends += int'(expected_video[k][video][64]);
            video++;
          end
          g += 1 + taken;
        end else if (header[15:14] == 2'b10 && available >= ISLAND_GROUPS) begin
          for (int i = 1; i <= ISLAND_GROUPS; i++) begin
            expected_island[k][island] = link_traffic(k, s * SUPERBLOCK_GROUPS + g + i);
            island++;
          end
          g += 1 + ISLAND_GROUPS;
        end else if (header[15:14] == 2'b10) begin
          g = SUPERBLOCK_GROUPS;
        end else begin
          g++;
        end
      end
    end
    parsed_superblocks[k] = link_superblocks(k);
    video_first[k][parsed_superblocks[k]] = video;
    island_first[k][parsed_superblocks[k]] = island;
    video_total[k] = video;
    island_total[k] = island;
    line_end_total[k] = line_ends;
  endfunction

  function automatic void set_traffic(input int k, input int index, input logic [63:0] group);
    case (k)
      0: u_link0.traffic[index] = {1'b0, group};
      1: u_link1.traffic[index] = {1'b0, group};
      2: u_link2.traffic[index] = {1'b0, group};
      default: u_link3.traffic[index] = {1'b0, group};
    endcase
  endfunction

  // find a run of gap groups in superblock s of link k, parsing from the superblock start
  function automatic int gap_run(input int k, input int s, input int first, input int length);
    int g;
    int run_start;
    int run_length;
    g = 0;
    run_length = 0;
    run_start = 0;
    while (g < SUPERBLOCK_GROUPS) begin
      logic [63:0] header;
      int available;
      header = link_traffic(k, s * SUPERBLOCK_GROUPS + g);
      available = SUPERBLOCK_GROUPS - g - 1;
      if (header[15:14] == 2'b00 || header[15:14] == 2'b11 || (header[15:14] == 2'b01 && header[8:0] == 9'd0))
      begin
        if (run_length == 0) run_start = g;
        run_length++;
        if (run_length == length && run_start >= first) return run_start;
        if (run_length == length) begin
          run_start++;
          run_length--;
        end
        g++;
      end else begin
        run_length = 0;
        if (header[15:14] == 2'b01) g += 1 + (int'(header[8:0]) < available ? int'(header[8:0]) : available);
        else if (available >= ISLAND_GROUPS) g += 1 + ISLAND_GROUPS;
        else g = SUPERBLOCK_GROUPS;
      end
    end
    return -1;
  endfunction

  // turn runs of gap groups into data islands, up to a number in each superblock
  function automatic void add_islands(input int k, input int per_superblock);
    int added;
    added = 0;
    for (int s = 0; s < link_superblocks(k); s++) begin
      int g;
      g = 0;
      for (int count = 0; count < per_superblock; count++) begin
        g = gap_run(k, s, g, ISLAND_GROUPS + 2);
        if (g < 0) break;
        set_traffic(k, s * SUPERBLOCK_GROUPS + g, 64'h0000_0000_0000_8000);
        for (int i = 1; i <= ISLAND_GROUPS; i++)
          set_traffic(k, s * SUPERBLOCK_GROUPS + g + i, {16'h1A7D, 16'(s), 16'(count), 16'(i)});
        added++;
        g += 120;
      end
    end
    $display("link %0d: %0d data islands put in place of gap groups", k, added);
  endfunction

  // put lines of one video group into the gap groups after the first line end
  function automatic int insert_short_lines(input int k, input int count);
    int line_end [0:63];
    int next_header [0:63];
    int lines;
    int superblock;
    int first;
    int index;
    lines = find_lines(k, line_end, next_header);
    if (lines == 0) return 0;
    superblock = (line_end[0] + 1) / SUPERBLOCK_GROUPS;
    first = gap_run(k, superblock, (line_end[0] + 1) % SUPERBLOCK_GROUPS, 2 * count);
    if (first < 0) return 0;
    index = superblock * SUPERBLOCK_GROUPS + first;
    if (index > next_header[0]) return 0;
    for (int n = 0; n < count; n++) begin
      set_traffic(k, index + 2 * n, 64'h0000_0000_0000_6001);
      set_traffic(k, index + 2 * n + 1, {16'h5E0B, 16'(k), 16'(n), 16'hC3A5});
    end
    $display("link %0d: %0d lines of one group put in at payload group %0d", k, count, index);
    return count;
  endfunction

  // core reset alone in mid-traffic, after odd and even numbers of writes
  task automatic core_reset_phase(input int assert_superblock, input int release_superblock);
    logic [31:0] value;
    longint release_time;
    wait_superblock(0, assert_superblock);
    wait_cycles(40);
    @(negedge clk);
    rst_n = 1'b0;
    $display("[%0t] core reset asserted", $time);
    for (int c = 0; c < 4; c++) arm_jump(c, c, 0, parsed_superblocks[c] - 1, 1);

    // refuse core writes and status reads, keep the ring's set
    wait_cycles(20);
    u_ring.write_register(TOP_HOP, XBAR_ROUTE, 32'h0000_4567, 1);
    if (u_ring.frame[2] != 8'h54 || u_ring.frame[3] != 8'h76)
      fail($sformatf("refused write answered %02h%02h, expected 7654", u_ring.frame[3], u_ring.frame[2]));
    u_ring.write_register(1, CHAN_MODE, 32'h0000_0000, 1);
    read_top(LINK_STATUS, value, 1);
    if (value != 32'd0) fail($sformatf("status read in core reset answered %08h", value));
    expect_top(XBAR_ROUTE, 32'h0000_FFFF, 32'h0000_7654, "core reset");
    expect_channel(0, CHAN_MODE, 32'h0000_007F, chan_mode(1, 2, 1, 2'd3), "core reset");

    // release with a start word in the first cycle after the reset
    wait_start_word(0, release_superblock);
    rst_n = 1'b1;
    release_time = link_start_time(0, release_superblock);
    $display("[%0t] core reset released with the start word of superblock %0d", $time, release_superblock);
    wait_superblock(0, release_superblock + 2);
    for (int k = 1; k < 4; k++) wait_superblock(k, release_superblock + 2);
    wait_cycles(1500);
    for (int c = 0; c < 4; c++) begin
      int low;
      int high;
      bit found;
      if (jump_armed[c][0]) begin
        fail($sformatf("channel %0d: no video after the core reset", c));
        continue;
      end
      superblock_window(c, 1, low, high);
      found = 0;
      for (int s = low; s <= high; s++) begin
        if (c == 0) found |= s == release_superblock + 1;
        else found |= link_start_time(c, s) > release_time
                      && (s == 0 || link_start_time(c, s - 1) <= release_time + 41);
      end
      $display("channel %0d: resumed at superblock %0d to %0d", c, low, high);
      if (!found) fail($sformatf("channel %0d: resumed at the wrong superblock after the core reset", c));
    end
  endtask

  task automatic run_core_reset();
    blank_scale = 64;
    prepare_straight("workload", 1);
    configure_straight(2, 1, 2'd3);
    for (int c = 0; c < 4; c++) write_channel(c, PACE, 32'h0300_0010);
    sweep_command_reset();
    channel_read_meets_core_reset();
    fork
      link_start(0, 0);
      link_start(1, 250);
      link_start(2, 500);
      link_start(3, 120);
    join_none
    core_reset_phase(2, 4);

    // make the count of writes even at every node
    write_top(FEC_CTRL, 32'h0000_0001);
    for (int c = 0; c < 4; c++) write_channel(c, PACE, 32'h0300_0010);
    core_reset_phase(12, 14);

    wait_links(4);
    drain(20000);
    check_complete();
    expect_top_events(32'h0000_FFFF, 32'd0, "core reset");
  endtask

  // ring reset alone in mid-traffic, with a frame in its first cycle after
  task automatic ring_reset_phase(input int superblock, input bit write_first);
    logic [7:0] bytes [0:15];
    bit received;
    int count_before;
    logic [31:0] value;
    wait_superblock(0, superblock);
    @(posedge ring_clk);
    #2 ring_rst_n = 1'b0;
    $display("[%0t] ring reset asserted", $time);
    repeat (4) @(posedge ring_clk);
    #3 ring_rst_n = 1'b1;

    // start a frame in the first ring cycle after the reset
    bytes[0] = write_first ? 8'h40 : 8'h80;
    bytes[1] = write_first ? XBAR_ROUTE : ID;
    for (int i = 2; i < 6; i++) bytes[i] = 8'h00;
    u_ring.send_raw(bytes, 6, received, count_before);
    if (received && u_ring.frame[0][7:6] == 2'b11)
      fail($sformatf("ring: frame in the first cycle after the reset got response %02h", u_ring.frame[0]));
    if (received)
      $display("[%0t] ring reset released, first frame left the ring as %02h %02h", $time, u_ring.frame[0],
               u_ring.frame[1]);
    else
      $display("[%0t] ring reset released, first frame ignored", $time);

    // retry, and find the ring's registers at their reset values
    expect_top(ID, 32'hFFFF_FFFF, 32'h4652_4C00, "ring reset");
    expect_top(XBAR_ROUTE, 32'hFFFF_FFFF, 32'd0, "ring reset");
    expect_top(FEC_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, "ring reset");
    expect_top_events(32'h0000_FFFF, 32'd0, "ring reset");
    for (int c = 0; c < 4; c++) begin
      expect_channel(c, CHAN_MODE, 32'hFFFF_FFFF, 32'd0, "ring reset");
      expect_channel(c, PACE, 32'hFFFF_FFFF, 32'h0300_0010, "ring reset");
      expect_channel(c, BLANK_SCALE, 32'hFFFF_FFFF, 32'h0000_0100, "ring reset");
    end
  endtask

  task automatic run_ring_reset();
    blank_scale = 64;
    check_channel_test_mode();
    prepare_straight("workload", 1);
    configure_straight(2, 1, 2'd3);
    for (int c = 0; c < 4; c++) write_channel(c, PACE, 32'h0300_0010);
    fork
      link_start(0, 0);
      link_start(1, 191);
      link_start(2, 385);
      link_start(3, 577);
    join_none
    ring_reset_phase(4, 0);

    // rewrite the configuration, an even number of writes at every node
    write_top(XBAR_ROUTE, 32'h0000_7654);
    write_top(FEC_CTRL, 32'h0000_0001);
    for (int c = 0; c < 4; c++) begin
      write_channel(c, CHAN_MODE, chan_mode(1, 2, 1, 2'd3));
      write_channel(c, BLANK_SCALE, 32'(blank_scale));
    end
    ring_reset_phase(14, 1);

    wait_links(4);
    drain(20000);
    check_complete();
    test_mode_resets();
    ring_reset_frames();
  endtask

  // pulse both reset pins in test mode, with the links idle
  // In test mode each reset synchroniser passes its pin straight through, so
  // every node and core must work while the pins are high, a node must hold
  // its reset values after a pulse of one ring cycle, and a core must refuse
  // status reads and writes while its pin is low. The ring reset of channel 0 and the
  // top in test mode is checked before the traffic starts, so the ring pulse
  // is checked here at channels 1 to 3.
  task automatic test_mode_resets();
    logic [31:0] value;
    @(negedge ring_clk);
    test_mode = 1'b1;
    $display("[%0t] test mode on", $time);
    for (int c = 1; c < 4; c++) write_channel(c, BLANK_SCALE, 32'h0000_0033 + 32'(c));

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("[%0t] ring reset pulsed in test mode", $time);
    for (int c = 1; c < 4; c++)
      expect_channel(c, BLANK_SCALE, 32'hFFFF_FFFF, 32'h0000_0100, "ring reset in test mode");

    @(negedge clk);
    rst_n = 1'b0;
    $display("[%0t] core reset held in test mode", $time);
    read_top(LINK_STATUS, value, 1);
    for (int c = 0; c < 4; c++) read_channel(c, CHAN_STATUS, value, 1);
    for (int c = 1; c < 4; c++) write_channel(c, BLANK_SCALE, 32'h0000_0100, 1);
    @(negedge clk);
    rst_n = 1'b1;
    read_top(LINK_STATUS, value);
    for (int c = 0; c < 4; c++) read_channel(c, CHAN_STATUS, value);
    $display("[%0t] core reset released in test mode", $time);

    @(negedge ring_clk);
    test_mode = 1'b0;
    $display("[%0t] test mode off", $time);
  endtask

  // meet a status read with a ring reset at the edge where its node acts on it
  // The node of hop h acts on a command 8 + h ring edges after ring_in sampled its
  // first byte. A reset whose first edge is that one cancels the read, which must
  // then leave the core's events in place. The next frame starts at the third edge
  // after the release, the first that the ring takes, so it must be answered.
  task automatic ring_reset_meets_read(input int hop);
    logic [7:0] bytes [0:15];
    logic [31:0] value;
    int count_before;
    bytes[0] = {2'b10, 3'b000, 3'(hop)};
    bytes[1] = hop == TOP_HOP ? LINK_STATUS : CHAN_STATUS;
    for (int i = 2; i < 6; i++) bytes[i] = 8'h00;
    count_before = u_ring.frame_count;

    // send the read, its first byte sampled at the first rising edge after this one
    @(posedge ring_clk);
    #1;
    fork
      u_ring.send(bytes, 6);
      begin
        repeat (8 + hop) @(posedge ring_clk);
        #2 ring_rst_n = 1'b0;
      end
    join
    repeat (4) @(posedge ring_clk);
    #3 ring_rst_n = 1'b1;
    if (u_ring.frame_count != count_before)
      fail($sformatf("hop %0d: a status read met by a ring reset was answered", hop));

    // read the node's ID with a first byte sampled at the third edge after the release
    repeat (2) @(posedge ring_clk);
    #1;
    u_ring.read_register(hop, ID, 0, value);
    $display("[%0t] hop %0d: status read cancelled by a ring reset, ID %08h read from the first cycle after it", $time,
             hop, value);
    if (value != (hop == TOP_HOP ? 32'h4652_4C00 : 32'h4652_4C01))
      fail($sformatf("hop %0d: ID %08h read from the first cycle after a ring reset", hop, value));
  endtask

  // find every core register of the ring at its reset value
  task automatic expect_ring_reset_values(input string what);
    expect_top(XBAR_ROUTE, 32'hFFFF_FFFF, 32'd0, what);
    expect_top(FEC_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, what);
    expect_top(TOP_BIST_CTRL, 32'hFFFF_FFFF, 32'd0, what);
    for (int c = 0; c < 4; c++) begin
      expect_channel(c, CHAN_MODE, 32'hFFFF_FFFF, 32'd0, what);
      expect_channel(c, PACE, 32'hFFFF_FFFF, 32'h0300_0010, what);
      expect_channel(c, BLANK_SCALE, 32'hFFFF_FFFF, 32'h0000_0100, what);
      expect_channel(c, CHAN_BIST_CTRL, 32'hFFFF_FFFF, 32'd0, what);
    end
  endtask

  // send a frame whose first byte ring_in samples at edge first_edge after a ring reset
  // The ring is still in reset at the first two edges after the release, so a
  // frame that starts there must leave nothing at ring_out and change no
  // register. A read of the top's ID that starts at the third edge is answered.
  task automatic ring_reset_frame(input logic [7:0] bytes [0:15], input int length, input int first_edge);
    string what;
    string text;
    longint release_cycle;
    longint busy_before;
    int count_before;
    bit received;
    bit answer;

    text = "";
    for (int i = 0; i < length; i++) text = {text, $sformatf(" %02h", bytes[i])};
    what = $sformatf("%0d-byte frame%s from edge %0d after a ring reset", length, text, first_edge);
    answer = first_edge >= 3;

    // hold the ring reset for four ring cycles and release it between edges
    @(posedge ring_clk);
    #2 ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #3 ring_rst_n = 1'b1;
    release_cycle = u_ring.ring_cycle;
    busy_before = u_ring.out_busy_cycles;
    count_before = u_ring.frame_count;

    // drive each byte at a falling edge, so that the next rising edge samples it
    repeat (first_edge - 1) @(posedge ring_clk);
    u_ring.send(bytes, length);
    if (u_ring.in_start_ring_cycle - release_cycle != longint'(first_edge))
      fail($sformatf("ring: %s had its first byte sampled at edge %0d", what,
                     u_ring.in_start_ring_cycle - release_cycle));

    // wait for a frame at ring_out
    u_ring.receive(count_before, received);
    text = "";
    for (int i = 0; i < u_ring.frame_length && i < 16; i++) text = {text, $sformatf(" %02h", u_ring.frame[i])};
    if (answer) begin
      if (!received || u_ring.frame_length != 6 || u_ring.frame[0] != 8'hC0 || u_ring.frame[1] != ID
          || {u_ring.frame[5], u_ring.frame[4], u_ring.frame[3], u_ring.frame[2]} != 32'h4652_4C00)
        fail($sformatf("ring: %s answered with %0d bytes%s, expected c0 1f 00 4c 52 46", what,
                       received ? u_ring.frame_length : 0, received ? text : ""));
      else
        $display("[%0t] ring: %s answered with the top's ID", $time, what);
    end else begin
      if (received)
        fail($sformatf("ring: %s left %0d bytes%s at ring_out", what, u_ring.frame_length, text));
      else if (u_ring.out_busy_cycles != busy_before)
        fail($sformatf("ring: %s left ring_out_valid not low for %0d cycles", what,
                       u_ring.out_busy_cycles - busy_before));
      else
        $display("[%0t] ring: %s left nothing at ring_out", $time, what);
    end

    // find every register unchanged
    expect_ring_reset_values(what);
  endtask

  // meet the end of a ring reset with frames, the ring idle
  task automatic ring_reset_frames();
    logic [7:0] passing [0:15];
    logic [7:0] id_read [0:15];
    for (int i = 0; i < 16; i++) begin
      passing[i] = 8'h00;
      id_read[i] = 8'h00;
    end
    passing[2] = 8'h40;
    passing[4] = 8'h04;
    id_read[0] = 8'h80;
    id_read[1] = ID;
    ring_reset_frame(passing, 8, 1);
    ring_reset_frame(id_read, 6, 1);
    ring_reset_frame(id_read, 6, 2);
    ring_reset_frame(id_read, 6, 3);
  endtask

  // cancel a status read at every node, then find the core's events still there
  task automatic ring_reset_keeps_events(input logic [31:0] top_events, input logic [31:0] channel_events);
    logic [31:0] value;
    for (int hop = 0; hop < 5; hop++) ring_reset_meets_read(hop);
    for (int hop = 0; hop < 5; hop++) begin
      u_ring.read_register(hop, EVENTS, 0, value);
      if (value != (hop == TOP_HOP ? top_events : channel_events))
        fail($sformatf("hop %0d: EVENTS %08h after ring resets that cancelled status reads, expected %08h", hop,
                       value, hop == TOP_HOP ? top_events : channel_events));
    end
  endtask

  // the slowest legal rate with the largest line, and 4K120 at 4 x 8 Gbps
  task automatic run_slow();
    blank_scale = 32;
    link_load(0, "slow", 0);
    load_expected(0, "slow", 0, 1);
    follow(0, 0);
    follow(3, 0);
    link_load(1, "k120", 0);
    load_expected(1, "k120", 0, 1);
    follow(1, 1);
    follow(2, 1);
    write_top(XBAR_ROUTE, 32'h0000_4554);
    for (int c = 0; c < 4; c++) begin
      write_channel(c, BLANK_SCALE, c == 0 || c == 3 ? 32'h0000_0028 : 32'(blank_scale));
      write_channel(c, PACE, 32'h03FF_0010);
    end
    write_channel(2, CHAN_MODE, chan_mode(1, 2, 0, 2'd1), 2);
    write_channel(2, CHAN_MODE, chan_mode(1, 3, 0, 2'd1), 2);
    expect_channel(2, CHAN_MODE, 32'hFFFF_FFFF, 32'd0, "refused 4K120 at 3 x 6 Gbps");
    for (int c = 0; c < 4; c++) begin
      bit k120;
      k120 = c == 1 || c == 2;
      mode_old[c] = mode_bits(k120, 2'd2);
      set_mode(c, k120 ? 2 : 3, k120, 2'd2);
    end
    fork
      link_start(0, 0);
      link_start(1, 300);
    join_none
    check_line_status(4, 1);
    wait_links(2);
    drain(40000);
    check_complete();
    for (int c = 0; c < 4; c++) check_channel_status(c, 32'd0);
    for (int c = 0; c < 4; c++) check_output_blanking(c, c == 0 || c == 3 ? 40 : blank_scale);
  endtask

  // all four links lose lock within three cycles
  task automatic run_lock();
    logic [31:0] value;
    blank_scale = 32;
    prepare_straight("rates", 1);
    configure_straight(0, 1, 2'd3);
    for (int k = 0; k < 4; k++) link_set(k, 11, 4, -1, 0);
    fork
      link_start(0, 0);
      link_start(1, 1);
      link_start(2, 2);
      link_start(3, 3);
    join_none
    for (int c = 0; c < 4; c++) arm_jump(c, c, 5, 5, 1);
    wait_start_word(3, 4);
    expect_top(LINK_STATUS, 32'h0000_000F, 32'd0, "lock lost");
    expect_top_events(32'h0000_000F, 32'h0000_000F, "lock lost");
    u_ring.command(2'b01, TOP_HOP, EVENTS, 32'h0000_000F, 0, value);
    if (value[3:0] != 4'd0) fail($sformatf("EVENTS reads %08h after clearing the lock-lost bits", value));
    wait_superblock(0, 6);
    expect_top(LINK_STATUS, 32'h0000_000F, 32'h0000_000F, "relock");
    wait_links(4);
    drain(20000);
    check_complete();
    expect_top_events(32'h0000_FFFF, 32'd0, "after relock");
    for (int c = 0; c < 4; c++) check_channel_status(c, 32'd0);
  endtask

  // BIST_STATUS of each node after the last March C-
  logic [31:0] bist_status [0:4];

  // cycles from the run bit to done, 2,560 for each background and 5 more
  localparam longint MARCH_CYCLES_CHANNEL = 17_925;
  localparam longint MARCH_CYCLES_TOP = 20_485;

  // Time each controller where the build allows it
  // The sign-off command bars a bench from reaching into the design, so its
  // bench runs March C- without this check; tests/run_bench.sh defines
  // FRL_MACRO_PROBES and runs it.
`ifdef FRL_MACRO_PROBES
  bind mbist march_timer u_march_timer (.clk(clk), .run(run), .done(done));
`endif

  // start March C- at every node, wait for each to finish and re-arm them
  task automatic run_march();
    longint limit;
    for (int node = 0; node < 5; node++) frl_tb_pkg::march_cycles[node] = 0;
    write_top(TOP_BIST_CTRL, 32'h0000_0001);
    for (int c = 0; c < 4; c++) write_channel(c, CHAN_BIST_CTRL, 32'h0000_0001);

    // check that every node has started, so that no status is left from an earlier run
    wait_cycles(200);
    for (int node = 0; node < 5; node++) begin
      u_ring.read_register(node, BIST_STATUS, 0, bist_status[node]);
      if (bist_status[node][0]) fail($sformatf("node %0d: BIST_STATUS %08h just after the run bit, expected not done",
                                               node, bist_status[node]));
    end

    for (int node = 0; node < 5; node++) begin
      limit = frl_tb_pkg::cycle + 60000;
      do begin
        wait_cycles(500);
        u_ring.read_register(node, BIST_STATUS, 0, bist_status[node]);
      end while (!bist_status[node][0] && frl_tb_pkg::cycle < limit);
      $display("node %0d: BIST_STATUS %08h", node, bist_status[node]);
      if (!bist_status[node][0]) fail($sformatf("node %0d: BIST not done", node));
    end

    // compare each run's length with the specification's
`ifdef FRL_MACRO_PROBES
    for (int node = 0; node < 5; node++) begin
      longint expected;
      expected = node == TOP_HOP ? MARCH_CYCLES_TOP : MARCH_CYCLES_CHANNEL;
      $display("node %0d: done %0d cycles after the run bit", node, frl_tb_pkg::march_cycles[node]);
      if (frl_tb_pkg::march_cycles[node] != expected)
        fail($sformatf("node %0d: done %0d cycles after the run bit, expected %0d", node,
                       frl_tb_pkg::march_cycles[node], expected));
    end
`else
    $display("march: controller probes left out of this build, run length not checked");
`endif

    write_top(TOP_BIST_CTRL, 32'h0000_0000);
    for (int c = 0; c < 4; c++) write_channel(c, CHAN_BIST_CTRL, 32'h0000_0000);
  endtask

  // March C- on every macro, legal pairs, then traffic again
  task automatic run_bist();
    logic [31:0] accepted;

    check_register_patterns();
    check_write_latency();

    // sweep the legal-pair table on channel 0
    accepted = 32'd0;
    for (int format = 0; format < 8; format++) begin
      if (format == 5 || format == 6) continue;
      for (int lanes = 0; lanes < 2; lanes++) begin
        for (int rate = 0; rate < 4; rate++) begin
          logic [31:0] mode;
          bit legal;
          mode = chan_mode(0, format, lanes[0], 2'(rate));
          legal = legal_pair(format, lanes[0], 2'(rate));
          write_channel(0, CHAN_MODE, mode, legal ? 0 : 2);
          if (legal) accepted = mode;
        end
      end
      expect_channel(0, CHAN_MODE, 32'hFFFF_FFFF, accepted, "legal pairs");
    end

    // run March C- at every node
    run_march();
    for (int node = 0; node < 5; node++)
      if (bist_status[node][1] || bist_status[node][7:4] != 4'd0)
        fail($sformatf("node %0d: BIST failed, status %08h", node, bist_status[node]));

    // run the short profile through the tested macros
    blank_scale = 256;
    prepare_straight("golden", 1);
    configure_straight(0, 1, 2'd3);
    fork
      link_start(0, 0);
      link_start(1, 100);
      link_start(2, 200);
      link_start(3, 300);
    join_none
    wait_links(4);
    drain(10000);
    check_complete();
    for (int c = 0; c < 4; c++) check_channel_status(c, 32'h0000_0004);
  endtask

  // memory fault runs

  // node and macro number of a +fault_macro path below the top
  function automatic bit fault_target(input string path, output int node, output int macro);
    for (int m = 0; m < 4; m++) begin
      if (path == $sformatf("u_fec_buf%0d.u_ram", m)) begin
        node = TOP_HOP;
        macro = m;
        return 1;
      end
      for (int c = 0; c < 4; c++) begin
        if (path == $sformatf("u_chan%0d.u_line_buf.u_bank%0d.u_ram", c, m)) begin
          node = c + 1;
          macro = m;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // March C- repeated with an intra-word coupling in every macro, moved on at each run
  localparam int SWEEP_RUNS = 12;

  task automatic run_bist_sweep();
    for (int sweep = 0; sweep < SWEEP_RUNS; sweep++) begin
      $display("[%0t] sweep %0d, March C- run %0d of %0d", $time, sweep, sweep + 1, SWEEP_RUNS);
      run_march();
      for (int node = 0; node < 5; node++)
        if ((bist_status[node] & 32'h0000_00F3) != 32'h0000_00F3)
          fail($sformatf("sweep %0d: node %0d: BIST_STATUS %08h, expected every macro to fail", sweep, node,
                         bist_status[node]));
    end
  endtask

  // March C- with a fault in one macro, which alone must fail
  task automatic run_bist_fault();
    string kind;
    string path;
    int fault_node;
    int fault_macro;
    if (!$value$plusargs("sram_fault=%s", kind)
        || !(kind inside {"stuck", "transition", "coupling", "decoder", "sweep"})) begin
      fail("bist_fault needs +sram_fault=stuck, transition, coupling, decoder or sweep");
      return;
    end
    if (kind == "sweep") begin
      run_bist_sweep();
      return;
    end
    if (!$value$plusargs("fault_macro=%s", path) || !fault_target(path, fault_node, fault_macro)) begin
      fail("bist_fault needs +fault_macro naming one of the 20 macros, such as u_chan1.u_line_buf.u_bank2.u_ram");
      return;
    end
    $display("[%0t] %s fault in %s, expected at node %0d macro %0d", $time, kind, path, fault_node, fault_macro);

    run_march();
    for (int node = 0; node < 5; node++) begin
      logic [31:0] expected;
      expected = node == fault_node ? 32'h0000_0003 | (32'h0000_0010 << fault_macro) : 32'h0000_0001;
      if ((bist_status[node] & 32'h0000_00F3) != expected)
        fail($sformatf("node %0d: BIST_STATUS %08h with a %s fault in %s, expected %08h", node, bist_status[node],
                       kind, path, expected));
    end
  endtask

  // an overflowing source at 3 x 3 Gbps and an unrepairable header
  task automatic run_overflow();
    blank_scale = 32;
    link_load(0, "unrep", 0);
    load_expected(0, "unrep", 0, 0);
    follow(0, 0);
    link_load(1, "overflow", 0);
    load_expected(1, "overflow", 0, 1);
    if (insert_short_lines(1, 6) == 0) fail("link 1: no room for short lines in the overflow profile");
    expect_from_traffic(1);
    follow(1, 1);
    subsequence[1] = 1;

    // the same long lines with little blanking, on a channel whose catch-up is always called
    link_load(2, "overflow", 0);
    load_expected(2, "overflow", 0, 1);
    follow(3, 2);
    subsequence[3] = 1;

    // measure more than 4,096 blanking groups and scale them by 62/256, with catch-up out of reach
    // The target then passes 1,024 groups, so bit 10 of the owed count is used.
    link_load(3, "blank", 0);
    load_expected(3, "blank", 0, 1);
    follow(2, 3);
    write_top(XBAR_ROUTE, 32'h0000_6754);
    write_channel(2, BLANK_SCALE, 32'h0000_003E);
    write_channel(2, PACE, 32'h03FF_0010);
    mode_old[2] = mode_bits(0, 2'd0);
    set_mode(2, 0, 0, 2'd0);
    for (int c = 0; c < 2; c++) write_channel(c, BLANK_SCALE, 32'(blank_scale));
    write_channel(3, BLANK_SCALE, 32'h0000_03FF);
    write_channel(3, PACE, 32'h0000_0000);
    mode_old[0] = mode_bits(1, 2'd3);
    set_mode(0, 0, 1, 2'd3);
    mode_old[1] = mode_bits(0, 2'd0);
    set_mode(1, 0, 0, 2'd0);
    mode_old[3] = mode_bits(1, 2'd3);
    set_mode(3, 3, 1, 2'd3);
    fork
      link_start(0, 0);
      link_start(1, 200);
      link_start(2, 400);
      link_start(3, 600);
    join_none
    wait_links(4);
    drain(60000);
    check_complete();
    $display("channel 1: %0d video groups lost to overflow, %0d lines delimited, %0d lines lost whole",
             dropped_groups[1], monitor_line_ends(1), lost_lines[1]);
    if (dropped_groups[1] == 0) fail("channel 1: the overflow profile lost nothing");
    if (lost_lines[1] == 0) fail("channel 1: no short line was lost whole at the full buffer");
    if (monitor_line_ends(1) != line_end_total[1] - lost_lines[1])
      fail($sformatf("channel 1: %0d line ends, expected %0d", monitor_line_ends(1), line_end_total[1] - lost_lines[1]));
    expect_top_events(32'h0000_00F0, 32'h0000_0010, "unrepaired link 0");

    // the damaged header of the profile also cuts a video packet
    check_channel_status(0, 32'h0000_000C);
    clear_channel_events();
    check_channel_status(1, 32'h0000_0001);
    check_catch_up(3, 25 * 1023 / 256);
    check_channel_status(2, 32'd0);
    check_blank_target(2, 62, 1024);
  endtask

  // 8,200 lines of one video group, then a flood of data islands, on every channel
  // The packet store holds four islands, which last through a pause in the front end's
  // read-out only at 4 x 6 Gbps or slower, so the output slows down before the flood.
  // Channel 3 sends the lines at 4 x 6 Gbps from the start, slower than they arrive,
  // so its line-end queue fills and drops line ends.
  task automatic run_flood();
    logic [31:0] value;
    int flood_start;
    blank_scale = 0;
    for (int k = 0; k < 4; k++) begin
      link_load(k, "flood", 0);
      load_expected(k, "flood", 0, 1);
      follow(k, k);
      island_drops[k] = 1;
    end
    configure_straight(0, 1, 2'd3);

    // keep channel 3 at 4 x 10 Gbps when asked, which the line-end checks must refuse
    if ($test$plusargs("flood_fast_lines")) $display("channel 3 left at 4 x 10 Gbps");
    else begin
      mode_old[3] = mode_bits(1, 2'd1);
      set_mode(3, 0, 1, 2'd1);
    end
    line_end_drops[3] = 1;
    fork
      link_start(0, 0);
      link_start(1, 97);
      link_start(2, 211);
      link_start(3, 305);
    join_none
    line_end_queue_phase(3);

    // slow every channel once its link has sent the lines
    flood_start = 0;
    while (flood_start < parsed_superblocks[0] && island_first[0][flood_start + 1] == 0) flood_start++;
    for (int c = 0; c < 4; c++) begin
      wait_superblock(c, flood_start - 2);
      set_mode(c, 0, 1, 2'd1);
    end
    for (int c = 0; c < 4; c++) settle_mode(c);

    wait_links(4);
    drain(20000);
    check_complete();
    for (int c = 0; c < 4; c++) begin
      int most;
      case (c)
        0: most = gen_lane[0].u_monitor.most_islands;
        1: most = gen_lane[1].u_monitor.most_islands;
        2: most = gen_lane[2].u_monitor.most_islands;
        default: most = gen_lane[3].u_monitor.most_islands;
      endcase
      $display("channel %0d: %0d islands dropped at the full packet store, at most %0d islands in a superblock", c,
               dropped_islands[c], most);
      if (dropped_islands[c] == 0) fail($sformatf("channel %0d: no island dropped in the flood", c));
      if (most < SUPERBLOCK_GROUPS / (ISLAND_GROUPS + 1))
        fail($sformatf("channel %0d: at most %0d islands in an output superblock, the flood fills one with %0d", c,
                       most, SUPERBLOCK_GROUPS / (ISLAND_GROUPS + 1)));
      if (first_dropped_island[c] >= 0 && first_dropped_island[c] < 4)
        fail($sformatf("channel %0d: island %0d of the flood dropped, while the store had room for four", c,
                       first_dropped_island[c]));
      check_channel_status(c, c == 3 ? 32'h0000_0012 : 32'h0000_0002);
      read_channel(c, LINE_COUNT, value);
      if (value[15:0] != 16'(line_end_total[c] - dropped_line_ends[c]))
        fail($sformatf("channel %0d: LINE_COUNT says %0d lines received, the link sent %0d and %0d were dropped", c,
                       value[15:0], line_end_total[c], dropped_line_ends[c]));
    end
    check_line_end_drops(3);
  endtask

  // power virus window and bad inputs

  localparam int VIRUS_LINES = 4;
  localparam int VIRUS_STOP = 4;

  // leave one link idle or the neighbour bus still, which the virus checks must refuse
  task automatic virus_bad_input();
    int link;
    if ($value$plusargs("virus_stop_link=%d", link)) begin
      if (link < 0 || link > 3) begin
        fail($sformatf("virus_stop_link=%0d names no link", link));
        return;
      end
      link_set(link, VIRUS_STOP - 1, -1, -1, 0);
      end_after(link, VIRUS_STOP);
      $display("link %0d stops after %0d superblocks", link, VIRUS_STOP);
    end
    if ($test$plusargs("virus_hold_nbr")) begin
      nbr_hold = 1;
      $display("neighbour bus held still");
    end
  endtask

  // count over whole lines, from five superblocks after the last link started
  // The links carry lines of nearly equal period, so a window of whole lines
  // of link 0 holds the same share of video and blanking on every channel.
  task automatic virus_window(input int last_delay);
    int line_end [0:63];
    int next_header [0:63];
    int lines;
    longint length;
    lines = find_lines(0, line_end, next_header);
    if (lines <= VIRUS_LINES) begin
      fail($sformatf("virus: link 0 carries %0d lines, the window needs %0d", lines, VIRUS_LINES + 1));
      return;
    end
    length = longint'(line_end[VIRUS_LINES] - line_end[0]) * 1533 / 1004;
    wait_cycles(last_delay + 5 * 1533 / 2);
    u_virus.open_window();
    wait_cycles(int'(length));
    u_virus.close_window();
  endtask

  // line-end queue and correction-off checks

  // accept a video group whose line end was lost at a full line-end queue
  function automatic bit line_end_dropped(input int c, input bit line_end, input logic [63:0] data);
    int k;
    int index;
    k = stream_link[c][0];
    index = stream_index[c][0];
    if (index >= video_total[k] || line_end || !expected_video[k][index][64]
        || expected_video[k][index][63:0] != data)
      return 0;
    if (first_dropped_line[c] < 0) begin
      first_dropped_line[c] = 0;
      for (int i = 0; i < index; i++) first_dropped_line[c] += int'(expected_video[k][i][64]);
    end
    dropped_line_ends[c]++;
    stream_index[c][0]++;
    return 1;
  endfunction

  // read a channel's events in mid-traffic, after a status read has brought them across
  task automatic expect_channel_events(input int c, input logic [4:0] expected, input string what);
    logic [31:0] value;
    read_channel(c, LINE_COUNT, value);
    read_channel(c, EVENTS, value);
    if (value[4:0] != expected)
      fail($sformatf("%s: channel %0d EVENTS %02h, expected %02h", what, c, value[4:0], expected));
    else
      $display("[%0t] %s: channel %0d EVENTS %02h", $time, what, c, value[4:0]);
  endtask

  // before the islands, only the slow channel has lost line ends
  task automatic line_end_queue_phase(input int slow);
    wait_superblock(slow, 12);
    for (int c = 0; c < 4; c++)
      expect_channel_events(c, c == slow ? 5'h10 : 5'h00, "lines at 4 x 10 and 4 x 6 Gbps");
  endtask

  // the first eight line ends fit the empty queue, and later ones were dropped
  task automatic check_line_end_drops(input int c);
    $display("channel %0d: %0d of %0d line ends dropped at the full line-end queue, the first at line end %0d", c,
             dropped_line_ends[c], line_end_total[stream_link[c][0]], first_dropped_line[c]);
    if (dropped_line_ends[c] == 0) fail($sformatf("channel %0d: no line end dropped at 4 x 6 Gbps", c));
    else if (first_dropped_line[c] < 8)
      fail($sformatf("channel %0d: line end %0d dropped, while the queue had room for eight", c,
                     first_dropped_line[c]));
  endtask

  // correction off: flagged blocks leave as received, marked unrepaired
  task automatic fec_off_phase();
    logic [31:0] earlier [0:3];
    logic [31:0] value;
    for (int k = 0; k < 4; k++) read_top(FEC_COUNT + 8'(k), earlier[k]);
    u_ring.command(2'b01, TOP_HOP, EVENTS, 32'h0000_FFFF, 0, value);
    for (int c = 0; c < 4; c++) u_ring.command(2'b01, c + 1, EVENTS, 32'h0000_001F, 0, value);

    // leave correction on when asked, which the checks below must refuse
    if ($test$plusargs("fec_keep_correction")) $display("[%0t] correction left on", $time);
    else begin
      write_top(FEC_CTRL, 32'h0000_0000);
      $display("[%0t] correction off", $time);
    end
    prepare_straight("fecoff", 0);
    fork
      link_start(0, 0);
      link_start(1, 1);
      link_start(2, 2);
      link_start(3, 3);
    join_none

    // The links still show the end of the fec profile until they start again.
    wait_superblock(3, 1);
    wait_links(4);
    drain(20000);
    check_complete();
    for (int k = 0; k < 4; k++) begin
      read_top(FEC_COUNT + 8'(k), value);
      $display("link %0d: FEC_COUNT %0d repaired, %0d unrepaired after the fecoff profile", k, value[15:0],
               value[31:16]);
      if (counts[6 * k + 4] != 0 || counts[6 * k + 5] == 0)
        fail($sformatf("link %0d: the fecoff files expect %0d repaired and %0d unrepaired blocks", k,
                       counts[6 * k + 4], counts[6 * k + 5]));
      if (value[15:0] != earlier[k][15:0] || value[31:16] != earlier[k][31:16] + counts[6 * k + 5][15:0])
        fail($sformatf("link %0d: FEC_COUNT %0d repaired and %0d unrepaired, expected %0d and %0d", k,
                       value[15:0], value[31:16], earlier[k][15:0], earlier[k][31:16] + counts[6 * k + 5][15:0]));
    end
    expect_top_events(32'h0000_FFFF, 32'h0000_00F0, "correction off");
    for (int c = 0; c < 4; c++) check_channel_status(c, 32'h0000_0008);
  endtask

  // fill link k with gap groups and a line of three groups in each block
  // The line's middle group carries an error in each codeword it touches: in
  // all four characters in even superblocks, which gives two errors in every
  // codeword and eight corrections, and in the last two in odd ones, at the
  // same place, which gives four. Each block is flagged, and its correction
  // shows in the line, as does a correction put one position off or one left
  // in a table from the block before. The line moves from block to block, so
  // that the errors meet many positions of a round of the root search.
  function automatic void late_traffic(input int k, input int superblocks);
    case (k)
      0: u_link0.superblock_total = superblocks;
      1: u_link1.superblock_total = superblocks;
      2: u_link2.superblock_total = superblocks;
      default: u_link3.superblock_total = superblocks;
    endcase
    for (int s = 0; s < superblocks; s++) begin
      for (int g = 0; g < SUPERBLOCK_GROUPS; g++) set_traffic(k, s * SUPERBLOCK_GROUPS + g, 64'd0);
      for (int b = 0; b < 4; b++) begin
        int group;
        int characters;
        group = 125 * b + 4 + (47 * (4 * (s / 2) + b) + 11 * k) % 100;
        characters = s % 2 == 0 ? 4 : 2;
        set_traffic(k, s * SUPERBLOCK_GROUPS + group - 2, 64'h0000_0000_0000_6003);
        for (int i = 0; i < 3; i++) begin
          set_traffic(k, s * SUPERBLOCK_GROUPS + group - 1 + i, {16'h1A7E, 16'(k), 16'(s), 8'(b), 8'(i)});
          late_mask[k][3 * (4 * s + b) + i] = 64'd0;
        end
        for (int i = 4 - characters; i < 4; i++) begin
          link_add_error(k, s, b, 4 * group + i - BLOCK_PAYLOAD * b, 16'h0101);
          late_mask[k][3 * (4 * s + b) + 1][16 * i +: 16] = 16'h0101;
        end
      end
    end
  endfunction

  // send flagged blocks on every link faster than the link rate
  // The corrector takes a block at most every 40 cycles, so words in 7 of
  // every 8 cycles on four links leave it further behind with each block,
  // until blocks reach their read-out before their outcome. The links carry
  // gap groups and short lines, which a channel takes at that rate, and every
  // block that its read-out finds waiting must leave as received. Every
  // channel moves to the link before its own. Links 3 to 0 start in turn, so
  // that channels 1 to 3 leave their links before their new links' first
  // start groups, and channel 0 may take link 3 from its second superblock.
  // Channel 1 calls for catch-up at every occupancy and owes four times the
  // blanking received, so each of its lines must follow the one before as
  // soon as the link delivers it.
  task automatic late_corrector_phase(input int superblocks);
    logic [31:0] earlier [0:3];
    logic [31:0] value;
    int late [0:3];
    int first_line;
    int line_end [0:63];
    int next_header [0:63];
    int lines;
    write_top(XBAR_ROUTE, 32'h0000_6547);
    write_channel(1, PACE, 32'h0000_0000);
    write_channel(1, BLANK_SCALE, 32'h0000_03FF);
    first_line = monitor_line_ends(1);
    write_top(FEC_CTRL, 32'h0000_0001);
    for (int c = 0; c < 4; c++) stream_used[c] = 0;
    u_ring.command(2'b01, TOP_HOP, EVENTS, 32'h0000_FFFF, 0, value);
    for (int c = 0; c < 4; c++) u_ring.command(2'b01, c + 1, EVENTS, 32'h0000_001F, 0, value);
    for (int k = 0; k < 4; k++) read_top(FEC_COUNT + 8'(k), earlier[k]);
    for (int k = 0; k < 4; k++) begin
      link_load(k, "workload", k);
      link_set(k, superblocks - 1, -1, -1, 0);
      link_pattern(k, 8, 0);
      late_traffic(k, superblocks);
      expect_from_traffic(k);
    end
    for (int c = 0; c < 4; c++) begin
      follow(c, (c + 3) % 4);
      late_check[c] = 1;
    end
    arm_jump(0, 3, 0, 1, 1);
    $display("[%0t] late corrector: %0d superblocks of flagged blocks on every link, 7 words in 8 cycles", $time,
             superblocks);
    fork
      link_start(0, 90);
      link_start(1, 60);
      link_start(2, 20);
      link_start(3, 0);
    join_none
    wait_cycles(200);
    wait_links(4);
    drain(20000);
    check_complete();
    for (int k = 0; k < 4; k++) link_pattern(k, 3, 0);

    // count every block once, with some late on every link
    for (int k = 0; k < 4; k++) begin
      int repaired;
      read_top(FEC_COUNT + 8'(k), value);
      repaired = int'(value[15:0]) - int'(earlier[k][15:0]);
      late[k] = int'(value[31:16]) - int'(earlier[k][31:16]);
      $display("link %0d: %0d blocks repaired and %0d released late", k, repaired, late[k]);
      if (repaired + late[k] != 4 * superblocks || late[k] == 0)
        fail($sformatf("link %0d: %0d blocks repaired and %0d unrepaired of %0d, expected some late", k,
                       repaired, late[k], 4 * superblocks));
    end
    expect_top_events(32'h0000_FFFF, 32'h0000_F0F0, "late corrector");

    // find exactly the late blocks of each link uncorrected at its channel
    for (int c = 0; c < 4; c++) begin
      $display("channel %0d: %0d lines of link %0d left as received", c, late_groups[c], (c + 3) % 4);
      if (late_groups[c] != late[(c + 3) % 4])
        fail($sformatf("channel %0d: %0d lines left as received, but %0d blocks of link %0d released late", c,
                       late_groups[c], late[(c + 3) % 4], (c + 3) % 4));
      check_channel_status(c, 32'h0000_0008);
    end

    // hold channel 1's blanking to what link 0 left between its lines
    lines = find_lines(0, line_end, next_header);
    for (int n = 0; n + 1 < lines && first_line + n < 64; n++) begin
      int received;
      received = next_header[n] - line_end[n] - 1;
      if (monitor_blanking(1, first_line + n) > received + 40)
        fail($sformatf("channel 1: %0d blanking groups after line %0d under catch-up, %0d received",
                       monitor_blanking(1, first_line + n), n, received));
    end
    $display("channel 1: blanking of %0d lines held under catch-up", lines - 1);
  endtask

  // repair over 1,024 blocks on every link, past bit 10 of the counts
  task automatic run_fec_count();
    logic [31:0] value;
    int superblocks;
    superblocks = 257;
    write_top(FEC_CTRL, 32'h0000_0001);
    for (int k = 0; k < 4; k++) begin
      link_load(k, "workload", k);
      link_set(k, superblocks - 1, -1, -1, 0);
      link_pattern(k, 3, 1);
    end
    fork
      link_start(0, 0);
      link_start(1, 97);
      link_start(2, 191);
      link_start(3, 293);
    join_none
    wait_cycles(300);
    while (!(link_finished(0) && link_finished(1) && link_finished(2) && link_finished(3))) begin
      wait_cycles(20000);
      $display("[%0t] superblock %0d of %0d sent on link 0", $time, link_sent(0), superblocks);
    end
    wait_cycles(1000);
    for (int k = 0; k < 4; k++) begin
      read_top(FEC_COUNT + 8'(k), value);
      $display("link %0d: FEC_COUNT %0d repaired, %0d unrepaired", k, value[15:0], value[31:16]);
      if (value != {16'd0, 16'(4 * superblocks)})
        fail($sformatf("link %0d: FEC_COUNT %0d repaired and %0d unrepaired, expected %0d and 0", k, value[15:0],
                       value[31:16], 4 * superblocks));
    end
    expect_top_events(32'h0000_FFFF, 32'd0, "fec count");
  endtask

  initial begin
    bit known;
    gf_init();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    fork
      begin
        #(WATCHDOG_NS * 1ns);
        fail($sformatf("watchdog: run %s still going at %0d ns", test_name, WATCHDOG_NS));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    for (int k = 0; k < 4; k++) link_set(k, -1, -1, -1, 0);
    reset_all();
    check_encoders();
    known = 1;
    case (test_name)
      "workload": run_workload();
      "rates": run_rates();
      "fec": run_fec();
      "fec_count": run_fec_count();
      "ring_events": run_ring_events();
      "enable_unrep": run_enable_unrep();
      "route": run_route();
      "disable_lines": run_disable_lines();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "slow": run_slow();
      "lock": run_lock();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "overflow": run_overflow();
      "flood": run_flood();
      default: known = 0;
    endcase
    if (!known) fail($sformatf("unknown run %s", test_name));
    $display("FIGURE cycles %0d", frl_tb_pkg::cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
