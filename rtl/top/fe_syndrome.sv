// Block syndrome accumulators
module fe_syndrome
  import frl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         data_valid,
  input  logic [63:0]  data,
  input  logic [1:0]   data_block,
  input  logic         data_first,
  input  logic         data_last,
  input  logic [1:0]   req_slot,
  output logic         done_valid,
  output logic [1:0]   done_slot,
  output logic         done_flag,
  output logic [127:0] req_synd
);

  logic [127:0] syndrome [4];
  logic [127:0] current;
  logic [127:0] one_step;
  logic [127:0] two_step;
  logic [127:0] first_symbol;
  logic [7:0] low_byte [4];
  logic [7:0] high_byte [4];
  logic straddle;

  // split both units into codeword symbols
  // Codeword j takes byte lane j xor 1 of each two-character unit.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      low_byte[j] = data[8*(j ^ 1) +: 8];
      high_byte[j] = data[32 + 8*(j ^ 1) +: 8];
    end
  end

  // step each syndrome by one or two symbols
  always_comb begin
    current = data_first ? 128'd0 : syndrome[data_block];
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        one_step[(4*j+i)*8 +: 8] = gf_mul(current[(4*j+i)*8 +: 8], 8'h01 << i) ^ low_byte[j];
        two_step[(4*j+i)*8 +: 8] = gf_mul(current[(4*j+i)*8 +: 8], 8'h01 << (2*i))
                                 ^ gf_mul(low_byte[j], 8'h01 << i)
                                 ^ high_byte[j];
        first_symbol[(4*j+i)*8 +: 8] = high_byte[j];
      end
    end
  end

  // split a straddling group between two blocks
  // Only aligned blocks end inside a group, and their last unit is the low one.
  assign straddle = data_last & ~data_block[0];

  always_ff @(posedge clk) begin
    if (data_valid) begin
      if (straddle) begin
        syndrome[data_block] <= one_step;
        syndrome[data_block + 2'd1] <= first_symbol;
      end else begin
        syndrome[data_block] <= two_step;
      end
    end
  end

  // flag a finished block one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= data_valid & data_last;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= data_block;
  end

  assign done_flag = |syndrome[done_slot];

  // show the requested block
  assign req_synd = syndrome[req_slot];

endmodule
