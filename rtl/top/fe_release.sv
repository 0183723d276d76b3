// Block read-out, correction and regrouping
module fe_release
  import frl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [3:0]           ready,
  input  logic [3:0]           repaired,
  input  logic [3:0]           unrepaired,
  input  logic [3:0][7:0]      table_valid,
  input  logic [3:0][7:0][5:0] table_addr,
  input  logic [3:0][7:0][3:0] table_lane,
  input  logic [3:0][7:0][7:0] table_value,
  output logic                 start_valid,
  output logic [1:0]           start_slot,
  output logic                 end_valid,
  output logic [1:0]           end_slot,
  input  logic                 write,
  input  logic [7:0]           write_addr,
  output logic                 mem_ce,
  output logic                 mem_we,
  output logic [7:0]           mem_addr,
  input  logic [127:0]         mem_rdata,
  output logic                 grp_valid,
  output logic [63:0]          grp_data,
  output logic                 grp_sop,
  output logic                 grp_unrep
);

  logic [1:0] next_slot;
  logic active;
  logic [1:0] slot;
  logic [5:0] word;
  logic start_pending;
  logic apply;
  logic unrep;
  logic [2:0] owed;
  logic room;
  logic due;
  logic issue_start;
  logic issue_read;
  logic [1:0] issue_groups;
  logic last_read;
  logic [7:0] hit;

  logic access_valid;
  logic access_start;
  logic access_shift;
  logic access_last;
  logic access_unrep;
  logic [1:0] access_slot;
  logic [7:0] access_hit;
  logic [127:0] mask_next;

  logic fetch_valid;
  logic fetch_start;
  logic fetch_shift;
  logic fetch_last;
  logic fetch_unrep;
  logic mask_held;
  logic [127:0] mask;

  logic word_valid;
  logic word_start;
  logic word_shift;
  logic word_last;
  logic word_unrep;
  logic [127:0] word_data;

  logic [1:0] word_groups;
  logic [63:0] first_data;
  logic first_unrep;
  logic [63:0] second_data;
  logic [31:0] carry;
  logic carry_unrep;

  logic [1:0] queue_count;
  logic [63:0] queue_data [2];
  logic queue_sop [2];
  logic queue_unrep [2];
  logic emit;

  // start the next block in slot order once it is due
  assign start_valid = ~active & ready[next_slot];
  assign start_slot = next_slot;

  // pace the read-out by the groups still owed to the output
  // Reads are limited by owed groups rather than by their spacing, so a read
  // that a write pushed back can be followed at once by the next one. The
  // group queue then never holds more than two entries.
  assign emit = queue_count != 2'd0 | word_valid;
  assign room = owed <= 3'd3 | (owed == 3'd4 & emit);
  assign due = active & room;
  assign issue_start = due & start_pending;
  assign issue_read = due & ~start_pending & ~write;
  assign last_read = issue_read & word == 6'd63;
  assign end_valid = last_read;
  assign end_slot = slot;

  // count the groups each access will give
  // The start group and the last word of an aligned block give one.
  always_comb begin
    if (issue_start) begin
      issue_groups = 2'd1;
    end else if (issue_read) begin
      issue_groups = (~slot[0] & word == 6'd63) ? 2'd1 : 2'd2;
    end else begin
      issue_groups = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= 2'd0;
      active <= 1'b0;
      start_pending <= 1'b0;
      owed <= 3'd0;
    end else begin
      owed <= owed + 3'(issue_groups) - 3'(emit);
      if (start_valid) begin
        next_slot <= next_slot + 2'd1;
        active <= 1'b1;
        start_pending <= next_slot == 2'd0;
      end else begin
        if (issue_start) begin
          start_pending <= 1'b0;
        end
        if (last_read) begin
          active <= 1'b0;
        end
      end
    end
  end

  // load the block and step its words
  always_ff @(posedge clk) begin
    if (start_valid) begin
      slot <= next_slot;
      word <= 6'd0;
      apply <= repaired[next_slot];
      unrep <= unrepaired[next_slot];
    end else if (issue_read) begin
      word <= word + 6'd1;
    end
  end

  // drive the buffer port, the write wins
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= write | issue_read;
      mem_we <= write;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= write ? write_addr : {slot, word};
  end

  // match the table addresses a cycle ahead of the access
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      hit[e] = apply & table_valid[slot][e] & table_addr[slot][e] == word;
    end
  end

  // follow each access down the read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= issue_start | issue_read;
    end
  end

  always_ff @(posedge clk) begin
    access_start <= issue_start;
    access_shift <= slot[0];
    access_last <= word == 6'd63;
    access_unrep <= unrep;
    access_slot <= slot;
    access_hit <= hit;
  end

  // build the byte mask during the access
  // Entries of one block always name different bytes, so the values are
  // merged with OR, which is far smaller than an XOR tree.
  always_comb begin
    mask_next = 128'd0;
    for (int e = 0; e < 8; e++) begin
      for (int l = 0; l < 16; l++) begin
        if (access_hit[e] && table_lane[access_slot][e] == 4'(l)) begin
          mask_next[8*l +: 8] = mask_next[8*l +: 8] | table_value[access_slot][e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_start <= access_start;
    fetch_shift <= access_shift;
    fetch_last <= access_last;
    fetch_unrep <= access_unrep;
  end

  // load the mask only while a correction is in it or arriving
  // Without a hit the next mask is zero, so a mask that is already zero
  // is left as it stands and its registers stay off the clock. The reset
  // loads it in every cycle until it has cleared.
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_held <= 1'b1;
    end else begin
      mask_held <= |access_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (|access_hit || mask_held) begin
      mask <= mask_next;
    end
  end

  // correct the word leaving the macro
  // Only the XOR sits between the macro output and this register.
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      word_data <= mem_rdata ^ mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_start <= fetch_start;
    word_shift <= fetch_shift;
    word_last <= fetch_last;
    word_unrep <= fetch_unrep;
  end

  // regroup as received
  // Blocks 1 and 3 start two characters into a group, so their groups take
  // the two characters carried from the end of the block before.
  always_comb begin
    if (~word_valid) begin
      word_groups = 2'd0;
    end else if (word_start | (~word_shift & word_last)) begin
      word_groups = 2'd1;
    end else begin
      word_groups = 2'd2;
    end
  end

  always_comb begin
    if (word_start) begin
      first_data = {4{START_CHAR}};
      first_unrep = 1'b0;
    end else if (word_shift) begin
      first_data = {word_data[31:0], carry};
      first_unrep = word_unrep | carry_unrep;
    end else begin
      first_data = word_data[63:0];
      first_unrep = word_unrep;
    end
  end

  assign second_data = word_shift ? word_data[95:32] : word_data[127:64];

  // keep the characters for the next group
  always_ff @(posedge clk) begin
    if (word_valid & ~word_start & (word_shift | word_last)) begin
      carry <= word_shift ? word_data[127:96] : word_data[95:64];
      carry_unrep <= word_unrep;
    end
  end

  // queue the groups that cannot leave yet
  // The queue is loaded every cycle, and its count says which entries hold
  // groups.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + word_groups - 2'(emit);
    end
  end

  always_ff @(posedge clk) begin
    case (queue_count)
      2'd0: begin
        queue_data[0] <= second_data;
        queue_sop[0] <= 1'b0;
        queue_unrep[0] <= word_unrep;
      end
      2'd1: begin
        queue_data[0] <= first_data;
        queue_sop[0] <= word_start;
        queue_unrep[0] <= first_unrep;
      end
      default: begin
        queue_data[0] <= queue_data[1];
        queue_sop[0] <= queue_sop[1];
        queue_unrep[0] <= queue_unrep[1];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (queue_count == 2'd1) begin
      queue_data[1] <= second_data;
      queue_sop[1] <= 1'b0;
      queue_unrep[1] <= word_unrep;
    end else begin
      queue_data[1] <= first_data;
      queue_sop[1] <= word_start;
      queue_unrep[1] <= first_unrep;
    end
  end

  // register the released group
  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid <= 1'b0;
      grp_sop <= 1'b0;
    end else begin
      grp_valid <= emit;
      grp_sop <= queue_count != 2'd0 ? queue_sop[0] : word_valid & word_start;
    end
  end

  always_ff @(posedge clk) begin
    grp_data <= queue_count != 2'd0 ? queue_data[0] : first_data;
    grp_unrep <= queue_count != 2'd0 ? queue_unrep[0] : first_unrep;
  end

  // check the port and output schedules
  assert property (@(posedge clk) disable iff (rst) !(write && active && write_addr[7:6] == slot));
  assert property (@(posedge clk) disable iff (rst) 3'(queue_count) + 3'(word_groups) <= 3'd3);

endmodule
