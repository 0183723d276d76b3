// Block word packing into the FEC buffer
module fe_pack (
  input  logic         clk,
  input  logic         rst,
  input  logic         data_valid,
  input  logic [63:0]  data,
  input  logic [1:0]   data_block,
  input  logic         data_last,
  input  logic         data_odd,
  output logic         write,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data
);

  logic aligned;
  logic [31:0] low;
  logic [31:0] high;
  logic [31:0] unit [3];
  logic [5:0] word;
  logic [127:0] packed_word;

  assign aligned = ~data_block[0];
  assign low = data[31:0];
  assign high = data[63:32];

  // write when a word fills or a block ends
  // An aligned block fills its word on odd groups, a shifted one on even
  // groups, and the last group of either closes word 63.
  assign write = data_valid & (aligned ? data_odd : (~data_odd | data_last));
  assign write_addr = {data_block, word};

  // place the two units of the group
  // Slot 3 of word 63 is unused, so whatever lands there is never read.
  always_comb begin
    packed_word[31:0] = unit[0];
    packed_word[63:32] = (~aligned & data_last) ? low : unit[1];
    packed_word[95:64] = aligned ? low : (data_last ? high : unit[2]);
    packed_word[127:96] = aligned ? high : low;
  end

  // hold the units of an unfinished word
  always_ff @(posedge clk) begin
    if (data_valid) begin
      if ((aligned & ~data_odd) | (aligned & data_last) | (~aligned & ~data_odd)) begin
        unit[0] <= (aligned & ~data_odd) ? low : high;
      end
      if ((aligned & ~data_odd) | (~aligned & data_odd & ~data_last)) begin
        unit[1] <= aligned ? high : low;
      end
      if (~aligned & data_odd & ~data_last) begin
        unit[2] <= high;
      end
    end
  end

  // count words within the block
  always_ff @(posedge clk) begin
    if (rst) begin
      word <= 6'd0;
    end else if (write) begin
      word <= data_last ? 6'd0 : word + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      write_data <= packed_word;
    end
  end

endmodule
