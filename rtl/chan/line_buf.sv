// Video line buffer
module line_buf (
  input  logic         clk,
  input  logic         rst,
  input  logic         chan_clear,
  input  logic         vid_valid,
  input  logic [63:0]  vid_data,
  input  logic         vid_line_end,
  input  logic         rd_issue,
  input  logic [10:0]  out_seq,
  input  logic         le_pop,
  input  logic [3:0]   bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  output logic [10:0]  wr_seq,
  output logic [10:0]  rd_seq,
  output logic         rd_valid,
  output logic [63:0]  rd_data,
  output logic         le_valid,
  output logic [10:0]  le_seq,
  output logic         lines_in,
  output logic         ev_overflow,
  output logic         ev_le_overflow,
  output logic [255:0] bist_rdata
);

  localparam logic [10:0] CAPACITY = 11'd1024;
  localparam int LINE_ENDS = 8;

  logic        clear;
  logic        full;
  logic        write_accept;
  logic        last_ends_line;
  logic        write_valid;
  logic [9:0]  write_seq;
  logic [63:0] write_data;
  logic        read_pending;
  logic        read_blocked;
  logic        read_go;
  logic [1:0]  read_bank;
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_rdata [4];
  logic        le_push;
  logic [10:0] le_value;
  logic [10:0] le_entry [LINE_ENDS];
  logic [2:0]  le_head;
  logic [2:0]  le_tail;
  logic [3:0]  le_count;
  logic        le_take;
  logic        le_room;
  logic        le_store;

  assign clear = rst || chan_clear;

  // refuse a group while 1,024 are held
  assign full = 11'(wr_seq - out_seq) == CAPACITY;
  assign write_accept = vid_valid && !full;

  // take the write pointer and stage the write
  // The macro write happens one cycle after the pointer moves, so a read of
  // that group in the same cycle always meets the write on its own bank and
  // waits one more cycle.
  always_ff @(posedge clk) begin
    if (clear) begin
      wr_seq <= '0;
      write_valid <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      if (write_accept) begin
        wr_seq <= wr_seq + 11'd1;
      end
      write_valid <= write_accept;
      ev_overflow <= vid_valid && full;
    end
  end

  always_ff @(posedge clk) begin
    write_seq <= wr_seq[9:0];
    write_data <= vid_data;
  end

  // move a dropped line end onto the last group written
  always_ff @(posedge clk) begin
    if (clear) begin
      last_ends_line <= 1'b0;
      le_push <= 1'b0;
    end else begin
      if (write_accept) begin
        last_ends_line <= vid_line_end;
      end else if (vid_valid && vid_line_end) begin
        last_ends_line <= 1'b1;
      end
      le_push <= vid_valid && vid_line_end && (write_accept || !last_ends_line);
    end
  end

  always_ff @(posedge clk) begin
    le_value <= write_accept ? wr_seq + 11'd1 : wr_seq;
  end

  // issue a read unless the staged write takes its bank
  assign read_pending = rd_issue && rd_seq != wr_seq;
  assign read_blocked = write_valid && write_seq[1:0] == rd_seq[1:0];
  assign read_go = read_pending && !read_blocked;

  always_ff @(posedge clk) begin
    if (clear) begin
      rd_seq <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (read_go) begin
        rd_seq <= rd_seq + 11'd1;
      end
      rd_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= rd_seq[1:0];
  end

  // drive the bank ports
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_we[k] = write_valid && write_seq[1:0] == 2'(k);
      bank_ce[k] = bank_we[k] || (read_go && rd_seq[1:0] == 2'(k));
      bank_addr[k] = bank_we[k] ? write_seq[9:2] : rd_seq[9:2];
    end
  end

  sram_256x64 u_bank0 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (write_data),
    .rdata      (bank_rdata[0]),
    .bist_sel   (bist_sel[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x64 u_bank1 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (write_data),
    .rdata      (bank_rdata[1]),
    .bist_sel   (bist_sel[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x64 u_bank2 (
    .clk        (clk),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (write_data),
    .rdata      (bank_rdata[2]),
    .bist_sel   (bist_sel[2]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x64 u_bank3 (
    .clk        (clk),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wdata      (write_data),
    .rdata      (bank_rdata[3]),
    .bist_sel   (bist_sel[3]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // select the bank read last cycle
  // This is a one-cycle path from the macro output through the select into
  // the staging queue register.
  assign rd_data = bank_rdata[read_bank];

  assign bist_rdata = {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};

  // queue line ends, letting a pop make room in the same cycle
  assign le_valid = le_count != 4'd0;
  assign le_seq = le_entry[le_head];
  assign le_take = le_pop && le_valid;
  assign le_room = le_count != 4'(LINE_ENDS) || le_take;
  assign le_store = le_push && le_room;

  always_ff @(posedge clk) begin
    if (clear) begin
      le_head <= '0;
      le_tail <= '0;
      le_count <= '0;
      lines_in <= 1'b0;
      ev_le_overflow <= 1'b0;
    end else begin
      if (le_take) begin
        le_head <= le_head + 3'd1;
      end
      if (le_store) begin
        le_tail <= le_tail + 3'd1;
      end
      le_count <= le_count + 4'(le_store) - 4'(le_take);
      lines_in <= le_store;
      ev_le_overflow <= le_push && !le_room;
    end
  end

  always_ff @(posedge clk) begin
    if (le_store) begin
      le_entry[le_tail] <= le_value;
    end
  end

  // check that the write side never laps the output
  assert property (@(posedge clk) disable iff (clear) 11'(wr_seq - out_seq) <= CAPACITY);

endmodule
