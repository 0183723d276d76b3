// Superblock rebuild and lane coding
module sb_build (
  input  logic        clk,
  input  logic        rst,
  input  logic        chan_clear,
  input  logic        mode_enable,
  input  logic [1:0]  mode_rate,
  input  logic        mode_four_lanes,
  input  logic        pl_valid,
  input  logic [63:0] pl_data,
  input  logic        pl_line_end,
  output logic        pl_take,
  output logic        line_sent,
  output logic [71:0] lane_out_data,
  output logic        lane_out_valid,
  output logic        out_active
);

  import frl_pkg::*;

  logic        clear;

  logic        active;
  logic        active_next;
  logic        at_start;
  logic        four_lanes;
  logic [1:0]  rate;
  logic [4:0]  rate_step;
  logic [4:0]  threshold;
  logic [4:0]  accumulator;
  logic        rate_hit;
  logic        word_ready;
  logic        start_now;
  logic        send_start;
  logic        send_data;
  logic        go;
  logic [9:0]  word_index;
  logic        last_word;

  logic [3:0]  word_mask;
  logic [2:0]  word_parity_base;
  logic        word_block_end;
  logic        word_shift;
  logic [2:0]  word_pops;
  logic [2:0]  pops;

  logic [15:0] char_queue [16];
  logic [3:0]  group_line_end;
  logic [1:0]  head_group;
  logic        group_popped;
  logic [3:0]  head;
  logic [1:0]  tail;
  logic [4:0]  char_count;
  logic [4:0]  char_count_next;
  logic        captured;
  logic [15:0] candidate [4];
  logic [15:0] slot_char [4];

  logic        stage1_valid;
  logic        stage1_start;
  logic        stage1_four;
  logic        stage1_odd;
  logic        stage1_end;
  logic [3:0]  stage1_mask;
  logic [2:0]  stage1_parity_base;
  logic [15:0] stage1_chars [4];

  logic        straight;
  logic [15:0] even_first;
  logic [15:0] even_second;
  logic [15:0] odd_first;
  logic [15:0] odd_second;
  logic        even_first_valid;
  logic        even_second_valid;
  logic        odd_first_valid;
  logic        odd_second_valid;
  logic [31:0] rs_state [4];
  logic [31:0] rs_next [4];
  logic [31:0] parity [4];

  logic        stage2_valid;
  logic        stage2_start;
  logic        stage2_four;
  logic [3:0]  stage2_mask;
  logic [2:0]  stage2_parity_base;
  logic [15:0] stage2_chars [4];

  logic [15:0] lane_char [4];
  logic [15:0] scrambled [4];
  logic [15:0] scramble_state [4];
  logic [15:0] scramble_next [4];
  logic [71:0] coded_word;

  // absorb one symbol into a parity register set, r3 in the top byte
  function automatic logic [31:0] rs_absorb(input logic [31:0] state, input logic [7:0] symbol);
    logic [7:0] feedback;
    feedback = symbol ^ state[31:24];
    return {state[23:16] ^ gf_mul(feedback, RS_G3),
            state[15:8] ^ gf_mul(feedback, RS_G2),
            state[7:0] ^ gf_mul(feedback, RS_G1),
            gf_mul(feedback, RS_G0)};
  endfunction

  // absorb up to two symbols in order
  function automatic logic [31:0] rs_update(input logic [31:0] state,
                                            input logic [7:0] first, input logic first_valid,
                                            input logic [7:0] second, input logic second_valid);
    if (first_valid && second_valid) begin
      return rs_absorb(rs_absorb(state, first), second);
    end else if (first_valid) begin
      return rs_absorb(state, first);
    end else if (second_valid) begin
      return rs_absorb(state, second);
    end
    return state;
  endfunction

  assign clear = rst || chan_clear;

  // pace words from the latched rate
  always_comb begin
    case (rate)
      2'd0: rate_step = 5'd3;
      2'd1: rate_step = 5'd6;
      2'd2: rate_step = 5'd8;
      default: rate_step = 5'd10;
    endcase
  end

  assign threshold = 5'd18 - rate_step;
  assign rate_hit = accumulator >= threshold;
  assign word_ready = char_count >= 5'd4;

  // choose the word of this cycle
  // A data word waits while fewer than four characters are queued, keeping
  // its credit, so a late payload group delays the output instead of
  // corrupting it.
  assign start_now = !active && mode_enable;
  assign send_start = start_now || (active && at_start && rate_hit && mode_enable);
  assign send_data = active && !at_start && rate_hit && word_ready;
  assign go = send_start || send_data;
  assign last_word = word_index == (four_lanes ? 10'd509 : 10'd679);

  // start at enable and stop only at a superblock end
  always_comb begin
    active_next = active;
    if (start_now) begin
      active_next = 1'b1;
    end else if (at_start && !mode_enable) begin
      active_next = 1'b0;
    end else if (send_data && last_word && !mode_enable) begin
      active_next = 1'b0;
    end
  end

  // step the accumulator and the word count
  always_ff @(posedge clk) begin
    if (clear) begin
      active <= 1'b0;
      at_start <= 1'b0;
      four_lanes <= 1'b0;
      rate <= '0;
      accumulator <= '0;
      word_index <= '0;
      out_active <= 1'b0;
    end else begin
      active <= active_next;
      out_active <= active_next || go || stage1_valid;
      if (!active) begin
        accumulator <= '0;
      end else if (go) begin
        accumulator <= accumulator - threshold;
      end else if (!rate_hit) begin
        accumulator <= accumulator + rate_step;
      end
      if (send_start) begin
        at_start <= 1'b0;
        four_lanes <= mode_four_lanes;
        rate <= mode_rate;
        word_index <= '0;
      end else if (send_data) begin
        at_start <= last_word;
        word_index <= word_index + 10'd1;
      end
    end
  end

  // place parity slots and block ends in the next data word
  always_comb begin
    word_mask = four_lanes ? 4'b1111 : 4'b0111;
    word_parity_base = 3'd0;
    word_block_end = 1'b0;
    word_shift = 1'b0;
    if (four_lanes) begin
      case (word_index)
        10'd125, 10'd380: begin
          word_mask = 4'b0011;
          word_parity_base = 3'd6;
          word_block_end = 1'b1;
        end
        10'd126, 10'd381: begin
          word_mask = 4'b0000;
          word_parity_base = 3'd2;
        end
        10'd127, 10'd382: begin
          word_mask = 4'b1100;
          word_parity_base = 3'd6;
          word_shift = 1'b1;
        end
        10'd252, 10'd507: begin
          word_block_end = 1'b1;
        end
        10'd253, 10'd508: begin
          word_mask = 4'b0000;
        end
        10'd254, 10'd509: begin
          word_mask = 4'b0000;
          word_parity_base = 3'd4;
        end
        default: begin
        end
      endcase
    end else begin
      case (word_index)
        10'd167, 10'd337, 10'd507, 10'd677: begin
          word_mask = 4'b0001;
          word_parity_base = 3'd7;
          word_block_end = 1'b1;
        end
        10'd168, 10'd338, 10'd508, 10'd678: begin
          word_mask = 4'b0000;
          word_parity_base = 3'd2;
        end
        10'd169, 10'd339, 10'd509, 10'd679: begin
          word_mask = 4'b0000;
          word_parity_base = 3'd5;
        end
        default: begin
        end
      endcase
    end
  end

  // count the payload characters of the word
  always_comb begin
    case (word_mask)
      4'b1111: word_pops = 3'd4;
      4'b0111: word_pops = 3'd3;
      4'b0011: word_pops = 3'd2;
      4'b1100: word_pops = 3'd2;
      4'b0001: word_pops = 3'd1;
      default: word_pops = 3'd0;
    endcase
  end

  assign pops = send_data ? word_pops : 3'd0;

  // queue payload characters, four per group
  assign captured = pl_take && pl_valid;
  assign char_count_next = char_count + (captured ? 5'd4 : 5'd0) - 5'(pops);

  always_ff @(posedge clk) begin
    if (clear) begin
      head <= '0;
      tail <= '0;
      char_count <= '0;
      pl_take <= 1'b0;
    end else begin
      head <= head + 4'(pops);
      if (captured) begin
        tail <= tail + 2'd1;
      end
      char_count <= char_count_next;
      pl_take <= char_count_next <= 5'd12;
    end
  end

  always_ff @(posedge clk) begin
    if (captured) begin
      for (int i = 0; i < 4; i++) begin
        char_queue[{tail, 2'(i)}] <= pl_data[16*i +: 16];
      end
    end
  end

  // count a line end once its header goes into a data word
  // Groups are taken ahead of the lanes, also for the next superblock, and a
  // disable drops those at the superblock end. A line end therefore counts only
  // when a data word takes the first character of its header group, since that
  // word always leaves the lanes.
  always_ff @(posedge clk) begin
    if (clear) begin
      group_line_end <= '0;
    end else if (captured) begin
      group_line_end[tail] <= pl_line_end;
    end
  end

  assign head_group = head[3:2] + 2'(head[1:0] != 2'd0);
  assign group_popped = head[1:0] == 2'd0 ? pops != 3'd0 : {1'b0, head[1:0]} + pops > 3'd4;

  always_ff @(posedge clk) begin
    if (clear) begin
      line_sent <= 1'b0;
    end else begin
      line_sent <= group_popped && group_line_end[head_group];
    end
  end

  // pick the characters of the word
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      candidate[j] = char_queue[head + 4'(j)];
    end
    slot_char[0] = candidate[0];
    slot_char[1] = candidate[1];
    slot_char[2] = word_shift ? candidate[0] : candidate[2];
    slot_char[3] = word_shift ? candidate[1] : candidate[3];
  end

  // register the assembled word
  always_ff @(posedge clk) begin
    if (clear) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    stage1_start <= send_start;
    stage1_four <= send_start ? mode_four_lanes : four_lanes;
    stage1_odd <= word_index[0];
    stage1_end <= word_block_end;
    stage1_mask <= send_start ? 4'b0000 : word_mask;
    stage1_parity_base <= word_parity_base;
    stage1_chars <= slot_char;
  end

  // route characters to the codeword pairs
  // Block position p gives bytes to codewords 0 and 1 when p is even and to
  // 2 and 3 when odd. With three lanes the even positions move to the middle
  // slot on odd words.
  assign straight = stage1_four || !stage1_odd;
  assign even_first = straight ? stage1_chars[0] : stage1_chars[1];
  assign even_first_valid = straight ? stage1_mask[0] : stage1_mask[1];
  assign even_second = stage1_chars[2];
  assign even_second_valid = straight && stage1_mask[2];
  assign odd_first = straight ? stage1_chars[1] : stage1_chars[0];
  assign odd_first_valid = straight ? stage1_mask[1] : stage1_mask[0];
  assign odd_second = stage1_four ? stage1_chars[3] : stage1_chars[2];
  assign odd_second_valid = stage1_four ? stage1_mask[3] : stage1_odd && stage1_mask[2];

  // encode the block payload
  assign rs_next[0] = rs_update(rs_state[0], even_first[15:8], even_first_valid, even_second[15:8], even_second_valid);
  assign rs_next[1] = rs_update(rs_state[1], even_first[7:0], even_first_valid, even_second[7:0], even_second_valid);
  assign rs_next[2] = rs_update(rs_state[2], odd_first[15:8], odd_first_valid, odd_second[15:8], odd_second_valid);
  assign rs_next[3] = rs_update(rs_state[3], odd_first[7:0], odd_first_valid, odd_second[7:0], odd_second_valid);

  // latch parity at the last payload byte and restart the encoders
  // The encoders also restart at every start word, so they need no reset.
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      for (int j = 0; j < 4; j++) begin
        if (stage1_start || stage1_end) begin
          rs_state[j] <= '0;
        end else begin
          rs_state[j] <= rs_next[j];
        end
        if (!stage1_start && stage1_end) begin
          parity[j] <= rs_next[j];
        end
      end
    end
  end

  // pass the word to the coding stage
  always_ff @(posedge clk) begin
    if (clear) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_start <= stage1_start;
    stage2_four <= stage1_four;
    stage2_mask <= stage1_mask;
    stage2_parity_base <= stage1_parity_base;
    stage2_chars <= stage1_chars;
  end

  // fill parity slots and scramble each lane
  // Parity character k holds symbol 251 + k/2 of codewords 0 and 1 for even
  // k, or of codewords 2 and 3 for odd k.
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [2:0]  index;
    logic [4:0]  offset;
    logic [15:0] parity_char;

    assign index = stage2_parity_base + 3'(i);
    assign offset = {2'd3 - index[2:1], 3'b000};
    assign parity_char = {parity[{index[0], 1'b0}][offset +: 8], parity[{index[0], 1'b1}][offset +: 8]};
    assign lane_char[i] = stage2_mask[i] ? stage2_chars[i] : parity_char;
    assign {scramble_next[i], scrambled[i]} = scramble_step(scramble_state[i], lane_char[i]);

    always_ff @(posedge clk) begin
      if (stage2_valid) begin
        scramble_state[i] <= stage2_start ? lane_seed(i) : scramble_next[i];
      end
    end
  end

  // code the lane symbols
  always_comb begin
    coded_word = '0;
    for (int i = 0; i < 4; i++) begin
      if (i < 3 || stage2_four) begin
        coded_word[18*i +: 18] = stage2_start ? {CTL_CTRL, START_CHAR} : {CTL_DATA, scrambled[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      lane_out_valid <= 1'b0;
    end else begin
      lane_out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_out_data <= coded_word;
  end

endmodule
