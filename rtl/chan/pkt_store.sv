// Data-island packet store
module pkt_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        chan_clear,
  input  logic        test_mode,
  input  logic        pkt_valid,
  input  logic [63:0] pkt_data,
  input  logic        pkt_first,
  input  logic        pkt_last,
  input  logic        pkt_abort,
  input  logic        ps_pop,
  output logic        ps_valid,
  output logic [63:0] ps_data,
  output logic        ev_pkt_overflow
);

  import frl_pkg::*;

  localparam int SLOTS = 4;

  logic        clear;
  logic [1:0]  head;
  logic [2:0]  stored;
  logic [2:0]  read_index;
  logic [2:0]  write_index;
  logic        writing;
  logic        dropping;
  logic        room;
  logic        accept;
  logic        refuse;
  logic        write_group;
  logic [1:0]  write_slot;
  logic [2:0]  write_place;
  logic        complete;
  logic        pop;
  logic        release_slot;
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] slot_clk;
  logic [63:0] slot_data [SLOTS][ISLAND_GROUPS];

  assign clear = rst || chan_clear;

  // judge room when the first group of a packet arrives
  assign room = stored != 3'(SLOTS);
  assign accept = pkt_first ? room : writing;
  assign refuse = pkt_first ? !room : dropping;
  assign write_group = pkt_valid && accept;
  assign write_slot = head + stored[1:0];
  assign write_place = pkt_first ? 3'd0 : write_index;
  assign complete = write_group && pkt_last;

  // follow the packet being written or dropped
  always_ff @(posedge clk) begin
    if (clear || pkt_abort) begin
      writing <= 1'b0;
      dropping <= 1'b0;
    end else if (pkt_valid) begin
      writing <= accept && !pkt_last;
      dropping <= refuse && !pkt_last;
    end
  end

  // step the write place and report a dropped packet
  always_ff @(posedge clk) begin
    if (clear) begin
      write_index <= '0;
      ev_pkt_overflow <= 1'b0;
    end else begin
      if (write_group) begin
        write_index <= write_place + 3'd1;
      end
      ev_pkt_overflow <= pkt_valid && pkt_last && refuse && !pkt_abort;
    end
  end

  // write each slot on its own gated clock
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_write[s] = write_group && write_slot == 2'(s);

    clk_gate u_gate (
      .clk     (clk),
      .en      (slot_write[s]),
      .test_en (test_mode),
      .gclk    (slot_clk[s])
    );

    logic [63:0] held [ISLAND_GROUPS];

    // Test mode holds the gate open, so the write enable is applied again here.
    always_ff @(posedge slot_clk[s]) begin
      for (int g = 0; g < ISLAND_GROUPS; g++) begin
        if (slot_write[s] && write_place == 3'(g)) begin
          held[g] <= pkt_data;
        end
      end
    end

    assign slot_data[s] = held;
  end

  // hand out the head packet group by group
  assign ps_valid = stored != 3'd0;
  assign ps_data = slot_data[head][read_index];
  assign pop = ps_pop && ps_valid;
  assign release_slot = pop && read_index == 3'(ISLAND_GROUPS - 1);

  always_ff @(posedge clk) begin
    if (clear) begin
      head <= '0;
      stored <= '0;
      read_index <= '0;
    end else begin
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      if (release_slot) begin
        head <= head + 2'd1;
      end
      stored <= stored + 3'(complete) - 3'(release_slot);
    end
  end

endmodule
