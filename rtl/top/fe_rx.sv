// Link decode, lock and descrambler
module fe_rx
  import frl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [71:0] word,
  output logic        locked,
  output logic        data_valid,
  output logic [63:0] data,
  output logic [1:0]  data_block,
  output logic        data_first,
  output logic        data_last,
  output logic        data_odd,
  output logic        ev_lock_lost,
  output logic        ev_code_err
);

  logic [3:0] lane_start;
  logic [3:0] lane_data;
  logic start_word;
  logic expect_start;
  logic take_start;
  logic take_data;
  logic lose_lock;
  logic [1:0] block;
  logic [6:0] group;
  logic block_end;
  logic [15:0] state [4];
  logic [15:0] state_next [4];
  logic [63:0] clear;

  // decode the four lane symbols
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_start[k] = word[18*k+16 +: 2] == CTL_CTRL && word[18*k +: 16] == START_CHAR;
      lane_data[k] = word[18*k+16 +: 2] == CTL_DATA;
    end
  end

  assign start_word = &lane_start;

  // classify the word against the lock state
  assign take_start = word_valid & start_word & (~locked | expect_start);
  assign take_data = word_valid & locked & ~expect_start;
  assign lose_lock = word_valid & locked & expect_start & ~start_word;
  assign block_end = group == 7'd127;

  // track superblock position
  // An aligned block (0, 2) spans groups 0 to 127 and the shifted block after
  // it starts inside group 127, so the shifted block counts from 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      expect_start <= 1'b0;
      block <= 2'd0;
      group <= 7'd0;
    end else if (take_start) begin
      locked <= 1'b1;
      expect_start <= 1'b0;
      block <= 2'd0;
      group <= 7'd0;
    end else if (lose_lock) begin
      locked <= 1'b0;
      expect_start <= 1'b0;
    end else if (take_data) begin
      if (block_end) begin
        block <= block + 2'd1;
        group <= block[0] ? 7'd0 : 7'd1;
        expect_start <= block == 2'd3;
      end else begin
        group <= group + 7'd1;
      end
    end
  end

  // descramble each lane
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      {state_next[k], clear[16*k +: 16]} = scramble_step(state[k], word[18*k +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (take_start) begin
        state[k] <= lane_seed(k);
      end else if (take_data) begin
        state[k] <= state_next[k];
      end
    end
  end

  // register the data group
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      ev_lock_lost <= 1'b0;
      ev_code_err <= 1'b0;
    end else begin
      data_valid <= take_data;
      ev_lock_lost <= lose_lock;
      ev_code_err <= take_data & ~&lane_data;
    end
  end

  always_ff @(posedge clk) begin
    data <= clear;
    data_block <= block;
    data_first <= ~block[0] & group == 7'd0;
    data_last <= block_end;
    data_odd <= group[0];
  end

endmodule
