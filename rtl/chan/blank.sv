// Blanking measure and target
module blank (
  input  logic        clk,
  input  logic        rst,
  input  logic        chan_clear,
  input  logic        blk_group,
  input  logic        blk_video,
  input  logic        blk_line_end,
  input  logic [9:0]  blank_scale,
  output logic [15:0] in_blank,
  output logic [15:0] blank_target
);

  logic        clear;
  logic        clear_last;
  logic        measuring;
  logic [15:0] count;
  logic [20:0] product_low;
  logic [20:0] product_high;
  logic [17:0] scaled;

  assign clear = rst || chan_clear;

  // count blanking groups from a line end to the next video header
  always_ff @(posedge clk) begin
    if (clear) begin
      measuring <= 1'b0;
      count <= '0;
      in_blank <= '0;
    end else if (blk_line_end) begin
      measuring <= 1'b1;
      count <= '0;
    end else if (measuring) begin
      if (blk_video) begin
        measuring <= 1'b0;
        in_blank <= count;
      end else if (blk_group && count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end
  end

  // multiply by the scale in two halves
  always_ff @(posedge clk) begin
    product_low <= 21'(in_blank) * 21'(blank_scale[4:0]);
    product_high <= 21'(in_blank) * 21'(blank_scale[9:5]);
  end

  // scale by 1/256 and saturate
  // The product registers have no reset, so the target is held at zero for
  // one more cycle after a clear while they refill.
  assign scaled = 18'((26'(product_low) + (26'(product_high) << 5)) >> 8);

  always_ff @(posedge clk) begin
    clear_last <= clear;
  end

  always_ff @(posedge clk) begin
    if (clear || clear_last) begin
      blank_target <= '0;
    end else if (scaled[17:16] != 2'b00) begin
      blank_target <= 16'hFFFF;
    end else begin
      blank_target <= scaled[15:0];
    end
  end

endmodule
