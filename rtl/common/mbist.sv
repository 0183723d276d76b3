// March C- memory test controller
module mbist #(
  parameter int W = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  output logic [3:0]   bist_sel,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [W-1:0] bist_wdata,
  input  logic [W-1:0] rdata0,
  input  logic [W-1:0] rdata1,
  input  logic [W-1:0] rdata2,
  input  logic [W-1:0] rdata3,
  output logic         done,
  output logic         fail,
  output logic [3:0]   fail_vec
);

  localparam int CHUNKS = W / 16;

  // March C- elements
  localparam logic [2:0] ELEMENT_WRITE0 = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_READ0 = 3'd5;

  logic run_last;
  logic start;
  logic active;
  logic draining;
  logic [1:0] drain_count;
  logic [2:0] element;
  logic [7:0] address;
  logic write_phase;
  logic descending;
  logic element_last;
  logic access_read;
  logic access_write;
  logic data_bit;
  logic last_address;
  logic [15:0] background;
  logic [CHUNKS-1:1] background_slice;
  logic [CHUNKS-1:0] background_invert;
  logic background_last;

  logic read_issued;
  logic read_expect;
  logic compare_valid;
  logic compare_expect;
  logic [15:0] compare_background;
  logic [CHUNKS-1:1] compare_slice;
  logic [CHUNKS-1:0] compare_invert;
  logic [W-1:0] compare_word;
  logic [W-1:0] rdata [4];
  logic [CHUNKS-1:0] chunk_fail [4];
  logic chunk_valid;

  assign rdata[0] = rdata0;
  assign rdata[1] = rdata1;
  assign rdata[2] = rdata2;
  assign rdata[3] = rdata3;

  // start on a rising edge of run
  always_ff @(posedge clk) begin
    if (rst) begin
      run_last <= 1'b0;
    end else begin
      run_last <= run;
    end
  end

  assign start = run && !run_last && !active && !draining;

  // choose the access of this step
  assign descending = element == ELEMENT_DOWN_R0_W1 || element == ELEMENT_DOWN_R1_W0;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign access_write = element == ELEMENT_WRITE0 || (element != ELEMENT_READ0 && write_phase);
  assign access_read = !access_write;
  assign element_last = element == ELEMENT_READ0;

  always_comb begin
    case (element)
      ELEMENT_UP_R0_W1: data_bit = write_phase;
      ELEMENT_UP_R1_W0: data_bit = !write_phase;
      ELEMENT_DOWN_R0_W1: data_bit = write_phase;
      ELEMENT_DOWN_R1_W0: data_bit = !write_phase;
      default: data_bit = 1'b0;
    endcase
  end

  // step through the elements
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      element <= ELEMENT_WRITE0;
      address <= 8'd0;
      write_phase <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      element <= ELEMENT_WRITE0;
      address <= 8'd0;
      write_phase <= 1'b0;
    end else if (active) begin
      if (element == ELEMENT_WRITE0 || element == ELEMENT_READ0 || write_phase) begin
        write_phase <= 1'b0;
        if (last_address) begin
          if (element_last && background_last) begin
            active <= 1'b0;
          end
          if (element_last && !background_last) begin
            element <= ELEMENT_WRITE0;
          end else begin
            element <= element + 3'd1;
          end
          address <= (element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R0_W1) ? 8'd255 : 8'd0;
        end else if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end else begin
        write_phase <= 1'b1;
      end
    end
  end

  // step through the backgrounds
  // A background is one 16-bit pattern in every slice, inverted in the slices
  // that background_slice marks, and slice 0 is never inverted. Each stripe
  // takes bit i of the word from bit i / 2 of the one before, which the two
  // registers follow without a pass count. The stripe after runs of 8 bits
  // inverts the odd slices, and the one after the widest stripe is solid.
  assign background_invert = {background_slice, 1'b0};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      background <= 16'haaaa;
      background_slice <= '0;
    end else if (active && element_last && last_address) begin
      for (int i = 0; i < 16; i++) begin
        background[i] <= background[i / 2];
      end
      for (int c = 1; c < CHUNKS; c++) begin
        if (c % 2 == 1) begin
          background_slice[c] <= background_invert[c / 2] ^ background[8] ^ background[0];
        end else begin
          background_slice[c] <= background_invert[c / 2];
        end
      end
    end
  end

  // mark the solid background
  // The top bit of the word is set in every stripe and clear in the solid
  // background, so it marks the last pass without a decode.
  assign background_last = !(background[15] ^ background_slice[CHUNKS-1]);

  // drive the macro port
  // The port select is held in one register for each macro, so that each
  // copy can sit beside its macro's port multiplexer.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_sel <= 4'b0000;
      bist_ce <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      bist_sel <= {4{active || (draining && drain_count != 2'd3)}};
      bist_ce <= active;
      read_issued <= active && access_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_we <= access_write;
    bist_addr <= address;
    read_expect <= element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R1_W0;
  end

  // hold the write data while the test is idle
  // Every access and compare reads it one cycle after an active cycle.
  always_ff @(posedge clk) begin
    if (active) begin
      for (int c = 0; c < CHUNKS; c++) begin
        bist_wdata[16 * c +: 16] <= background ^ {16{background_invert[c] ^ data_bit}};
      end
    end
  end

  // compare read data in two steps
  // The first step reduces each 16-bit slice right after the macro, so the
  // macro's access time and the wide compare never share one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      chunk_valid <= 1'b0;
    end else begin
      compare_valid <= read_issued;
      chunk_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_expect <= read_expect;
  end

  // keep the background of each read for its compare
  // The background steps at the last read of a pass, before that read is
  // compared. In a read cycle the data bit equals read_expect, so the write
  // data register holds the read's background, inverted where read_expect is
  // set, and the XOR with read_expect restores the background.
  always_ff @(posedge clk) begin
    compare_background <= bist_wdata[15:0] ^ {16{read_expect}};
    for (int c = 1; c < CHUNKS; c++) begin
      compare_slice[c] <= bist_wdata[16 * c] ^ bist_wdata[0];
    end
  end

  assign compare_invert = {compare_slice, 1'b0};

  // form the expected word of each slice
  for (genvar c = 0; c < CHUNKS; c++) begin : g_expect
    assign compare_word[16 * c +: 16] = compare_background ^ {16{compare_invert[c] ^ compare_expect}};
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
      always_ff @(posedge clk) begin
        chunk_fail[m][c] <= |(rdata[m][16 * c +: 16] ^ compare_word[16 * c +: 16]);
      end
    end
  end

  // wait for the last reads to be compared
  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      drain_count <= 2'd0;
    end else if (active && element_last && last_address) begin
      draining <= background_last;
      drain_count <= 2'd0;
    end else if (draining) begin
      drain_count <= drain_count + 2'd1;
      if (drain_count == 2'd3) begin
        draining <= 1'b0;
      end
    end
  end

  // record the result
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      fail_vec <= 4'd0;
    end else if (start) begin
      done <= 1'b0;
      fail_vec <= 4'd0;
    end else begin
      if (draining && drain_count == 2'd3) begin
        done <= 1'b1;
      end
      for (int m = 0; m < 4; m++) begin
        if (chunk_valid && chunk_fail[m] != '0) begin
          fail_vec[m] <= 1'b1;
        end
      end
    end
  end

  assign fail = |fail_vec;

endmodule
