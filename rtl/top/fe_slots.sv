// Buffer slot state and correction tables
module fe_slots #(
  parameter logic [1:0] LINK = 2'd0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                fec_enable,
  input  logic                done_valid,
  input  logic [1:0]          done_slot,
  input  logic                done_flag,
  output logic                req_valid,
  output logic [1:0]          req_slot,
  input  logic                req_ack,
  input  logic                cw_valid,
  input  logic [1:0]          cw_link,
  input  logic [1:0]          cw_slot,
  input  logic [2:0]          cw_index,
  input  logic [5:0]          cw_addr,
  input  logic [3:0]          cw_lane,
  input  logic [7:0]          cw_value,
  input  logic                cd_valid,
  input  logic [1:0]          cd_link,
  input  logic [1:0]          cd_slot,
  input  logic                cd_unrep,
  input  logic                start_valid,
  input  logic [1:0]          start_slot,
  input  logic                end_valid,
  input  logic [1:0]          end_slot,
  output logic [3:0]          ready,
  output logic [3:0]          repaired,
  output logic [3:0]          unrepaired,
  output logic [3:0][7:0]     table_valid,
  output logic [3:0][7:0][5:0] table_addr,
  output logic [3:0][7:0][3:0] table_lane,
  output logic [3:0][7:0][7:0] table_value,
  output logic                ev_unrep,
  output logic                ev_overrun,
  output logic [15:0]         repaired_count,
  output logic [15:0]         unrepaired_count
);

  logic [3:0] complete;
  logic [3:0] flagged;
  logic [3:0] waiting;
  logic [3:0] fixed;
  logic [3:0] queued;
  logic [8:0] age [4];
  logic [1:0] newest;
  logic [3:0] queued_next;
  logic [1:0] newest_next;
  logic [1:0] req_slot_next;
  logic offered_valid;
  logic [1:0] offered_slot;
  logic take_entry;
  logic take_outcome;
  logic release_repaired;
  logic release_unrepaired;
  logic repaired_event;

  // accept corrector traffic only for blocks still waiting
  // A late corrector must not touch a table once its block's read-out has
  // started, so entries and outcomes for a slot that is not waiting are dropped.
  assign take_entry = cw_valid & cw_link == LINK & waiting[cw_slot];
  assign take_outcome = cd_valid & cd_link == LINK & waiting[cd_slot];

  // track each slot from its block end to its read-out
  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= 4'd0;
      flagged <= 4'd0;
      waiting <= 4'd0;
      fixed <= 4'd0;
      queued <= 4'd0;
      newest <= 2'd3;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (done_valid && done_slot == 2'(s)) begin
          complete[s] <= 1'b1;
          flagged[s] <= done_flag;
          waiting[s] <= done_flag & fec_enable;
          fixed[s] <= 1'b0;
        end
        if (take_outcome && cd_slot == 2'(s)) begin
          waiting[s] <= 1'b0;
          fixed[s] <= ~cd_unrep;
        end
        if (start_valid && start_slot == 2'(s)) begin
          complete[s] <= 1'b0;
          waiting[s] <= 1'b0;
        end
      end
      queued <= queued_next;
      newest <= newest_next;
    end
  end

  // find the queue state of the next cycle
  always_comb begin
    queued_next = queued;
    for (int s = 0; s < 4; s++) begin
      if (done_valid && done_slot == 2'(s)) begin
        queued_next[s] = done_flag & fec_enable;
      end
      if (req_ack && offered_valid && offered_slot == 2'(s)) begin
        queued_next[s] = 1'b0;
      end
      if (start_valid && start_slot == 2'(s)) begin
        queued_next[s] = 1'b0;
      end
    end
    newest_next = done_valid ? done_slot : newest;
  end

  // age each finished block towards its read-out
  // The count starts in the first cycle that the request is offered, so an
  // outcome given 255 cycles later still counts.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        age[s] <= 9'd0;
      end else if (done_valid && done_slot == 2'(s)) begin
        age[s] <= 9'd0;
      end else if (~age[s][8]) begin
        age[s] <= age[s] + 9'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ready[s] = complete[s] & age[s][8];
    end
  end

  assign repaired = flagged & fixed;
  assign unrepaired = flagged & ~fixed;

  // offer the oldest queued block
  // Blocks finish in slot order, so the oldest is the first queued slot
  // after the newest one. The slot is chosen from the next queue state and
  // registered, because it selects the syndromes that cross the spine to the
  // corrector in the same cycle.
  assign req_valid = |queued;

  always_comb begin
    req_slot_next = newest_next + 2'd1;
    for (int k = 3; k >= 0; k--) begin
      if (queued_next[2'(newest_next + 2'd1 + 2'(k))]) begin
        req_slot_next = 2'(newest_next + 2'd1 + 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_slot <= 2'd0;
    end else begin
      req_slot <= req_slot_next;
    end
  end

  // remember the block offered to the corrector
  // The acknowledge comes a cycle after the corrector takes the block, and by
  // then a read-out start may have withdrawn it, so the acknowledge clears the
  // block offered in the cycle before rather than the one offered now.
  always_ff @(posedge clk) begin
    if (rst) begin
      offered_valid <= 1'b0;
    end else begin
      offered_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    offered_slot <= req_slot;
  end

  // write and clear the correction tables
  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= '0;
    end else begin
      if (take_entry) begin
        table_valid[cw_slot][cw_index] <= 1'b1;
      end
      if (end_valid) begin
        table_valid[end_slot] <= 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_entry) begin
      table_addr[cw_slot][cw_index] <= cw_addr;
      table_lane[cw_slot][cw_index] <= cw_lane;
      table_value[cw_slot][cw_index] <= cw_value;
    end
  end

  // report the outcome when a read-out starts
  assign release_repaired = start_valid & repaired[start_slot];
  assign release_unrepaired = start_valid & unrepaired[start_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_unrep <= 1'b0;
      ev_overrun <= 1'b0;
      repaired_event <= 1'b0;
    end else begin
      ev_unrep <= release_unrepaired;
      ev_overrun <= start_valid & waiting[start_slot];
      repaired_event <= release_repaired;
    end
  end

  // count outcomes a cycle after the events
  always_ff @(posedge clk) begin
    if (rst) begin
      repaired_count <= 16'd0;
      unrepaired_count <= 16'd0;
    end else begin
      if (repaired_event && repaired_count != 16'hFFFF) begin
        repaired_count <= repaired_count + 16'd1;
      end
      if (ev_unrep && unrepaired_count != 16'hFFFF) begin
        unrepaired_count <= unrepaired_count + 16'd1;
      end
    end
  end

  // check that no slot is rewritten before its read-out
  assert property (@(posedge clk) disable iff (rst) done_valid |-> !complete[done_slot]);

endmodule
