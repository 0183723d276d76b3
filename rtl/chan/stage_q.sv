// Output staging queue
module stage_q #(
  parameter int STAGE_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        chan_clear,
  output logic        rd_issue,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic [4:0]  sq_count,
  output logic [63:0] sq_data,
  input  logic        sq_pop
);

  localparam logic [4:0] LAST = 5'(STAGE_DEPTH - 1);

  logic        clear;
  logic        accept;
  logic [4:0]  head;
  logic [4:0]  tail;
  logic [5:0]  claimed;
  logic [63:0] entries [STAGE_DEPTH];

  assign clear = rst || chan_clear;
  assign accept = rd_valid && !chan_clear;

  // store the group read last cycle
  // This register ends the one-cycle path from the macro read through the
  // bank select.
  always_ff @(posedge clk) begin
    if (accept) begin
      entries[tail] <= rd_data;
    end
  end

  assign sq_data = entries[head];

  // count slots held or in flight
  // Pops are left out, so a freed slot is offered to the line buffer one
  // cycle late, which keeps rd_issue a plain register.
  assign claimed = {1'b0, sq_count} + 6'(accept) + 6'(rd_issue);

  always_ff @(posedge clk) begin
    if (clear) begin
      head <= '0;
      tail <= '0;
      sq_count <= '0;
      rd_issue <= 1'b0;
    end else begin
      if (sq_pop) begin
        head <= head == LAST ? 5'd0 : head + 5'd1;
      end
      if (accept) begin
        tail <= tail == LAST ? 5'd0 : tail + 5'd1;
      end
      sq_count <= sq_count + 5'(accept) - 5'(sq_pop);
      rd_issue <= claimed < 6'(STAGE_DEPTH);
    end
  end

  // check pointers stay inside the entries
  // Synthesis warns that the read of entries can pass the last entry when
  // STAGE_DEPTH is not a power of two. Head and tail wrap at LAST, so the
  // read never does; a wrong wrap fails every run.
  assert property (@(posedge clk) disable iff (clear) head <= LAST && tail <= LAST);

  // check occupancy limits
  assert property (@(posedge clk) disable iff (clear) accept |-> sq_count < 5'(STAGE_DEPTH) || sq_pop);

  assert property (@(posedge clk) disable iff (clear) sq_pop |-> sq_count != 5'd0);

endmodule
