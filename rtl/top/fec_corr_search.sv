// Error locator root search
module fec_corr_search
  import frl_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            load,
  input  logic [3:0][7:0] sigma1,
  input  logic [3:0][7:0] sigma2,
  input  logic [1:0]      value_index,
  output logic [3:0]      found,
  output logic [3:0][7:0] first_position,
  output logic [3:0][7:0] second_position,
  output logic [1:0]      root_index,
  output logic [7:0]      root_value
);

  // raise alpha by square and multiply
  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] result;
    logic [7:0] base;
    int remaining;
    result = 8'h01;
    base = 8'h02;
    remaining = exponent % 255;
    for (int i = 0; i < 8; i++) begin
      if (remaining[i]) begin
        result = gf_mul(result, base);
      end
      base = gf_mul(base, base);
    end
    return result;
  endfunction

  // Symbol m = 16 * round + r is tested as X = alpha^(254 - m), so the terms
  // step by alpha^-16 and alpha^-32 from one round to the next.
  localparam logic [7:0] LINEAR_START = alpha_power(254);
  localparam logic [7:0] LINEAR_STEP = alpha_power(255 - 16);
  localparam logic [7:0] SQUARE_START = alpha_power(2 * 254);
  localparam logic [7:0] SQUARE_STEP = alpha_power(255 - 32);

  logic             active;
  logic [3:0]       round;
  logic [3:0]       hit_round;
  logic [15:0]      live;
  logic [7:0]       square_term;
  logic [15:0][7:0] square_position;
  logic [7:0]       selected_position;
  logic [254:0][7:0] root_terms;
  logic [7:0]       selected_root;

  // run sixteen rounds after each load
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (round == 4'd15) begin
      active <= 1'b0;
    end
  end

  // step X^2 for the first position of the round
  // The terms hold between searches, so the hit logic stays quiet while idle.
  always_ff @(posedge clk) begin
    if (load) begin
      round <= 4'd0;
      square_term <= SQUARE_START;
    end else if (active) begin
      round <= round + 4'd1;
      square_term <= gf_mul(square_term, SQUARE_STEP);
    end
    hit_round <= round;
  end

  // mask symbol 255, which would repeat symbol 0
  assign live = round == 4'd15 ? 16'h7FFF : 16'hFFFF;

  // shift X^2 to the sixteen positions of the round
  for (genvar r = 0; r < 16; r++) begin : g_square_position
    localparam logic [7:0] SHIFT = alpha_power(510 - 2 * r);
    assign square_position[r] = gf_mul(square_term, SHIFT);
  end

  for (genvar j = 0; j < 4; j++) begin : g_word
    logic [7:0]  linear_term;
    logic [15:0] hits;
    logic [15:0] hit_flags;
    logic [3:0]  lowest;
    logic [3:0]  highest;
    logic        word_found;
    logic [7:0]  first;
    logic [7:0]  second;

    // step sigma1 X for the first position of the round
    always_ff @(posedge clk) begin
      if (load) begin
        linear_term <= gf_mul(sigma1[j], LINEAR_START);
      end else if (active) begin
        linear_term <= gf_mul(linear_term, LINEAR_STEP);
      end
    end

    // test X^2 + sigma1 X + sigma2 at sixteen positions
    for (genvar r = 0; r < 16; r++) begin : g_position
      localparam logic [7:0] SHIFT = alpha_power(255 - r);
      assign hits[r] = (square_position[r] ^ gf_mul(linear_term, SHIFT) ^ sigma2[j]) == 8'h00;
    end

    // keep the hits of active rounds
    always_ff @(posedge clk) begin
      hit_flags <= active ? hits & live : 16'h0000;
    end

    // find the lowest and highest hit of the round
    always_comb begin
      lowest = 4'd0;
      highest = 4'd0;
      for (int r = 15; r >= 0; r--) begin
        if (hit_flags[r]) begin
          lowest = 4'(r);
        end
      end
      for (int r = 0; r < 16; r++) begin
        if (hit_flags[r]) begin
          highest = 4'(r);
        end
      end
    end

    // record the roots
    // A quadratic has at most two roots, so both are known once the second
    // position differs from the first.
    always_ff @(posedge clk) begin
      if (load) begin
        word_found <= 1'b0;
      end else if (|hit_flags) begin
        word_found <= 1'b1;
        if (!word_found) begin
          first <= {hit_round, lowest};
          second <= {hit_round, highest};
        end else begin
          second <= {hit_round, lowest};
        end
      end
    end

    assign found[j] = word_found;
    assign first_position[j] = first;
    assign second_position[j] = second;
  end

  // convert the first root of one codeword back to X
  assign selected_position = first_position[value_index];

  for (genvar m = 0; m < 255; m++) begin : g_root
    localparam logic [7:0] ROOT = alpha_power(254 - m);
    assign root_terms[m] = selected_position == 8'(m) ? ROOT : 8'h00;
  end

  always_comb begin
    selected_root = 8'h00;
    for (int m = 0; m < 255; m++) begin
      selected_root = selected_root | root_terms[m];
    end
  end

  always_ff @(posedge clk) begin
    root_index <= value_index;
    root_value <= selected_root;
  end

endmodule
