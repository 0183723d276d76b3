// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table of the level, written by scripts/scan_shift.py
  `include "scan_chain_table.svh"

  localparam int PATTERN_BITS = 256;
  localparam int LONGEST = max_length();

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [LONGEST + PATTERN_BITS];
  int errors [CHAINS];
  int compared [CHAINS];

  function automatic int max_length();
    int longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (CHAIN_LENGTH[i] > longest) begin
        longest = CHAIN_LENGTH[i];
      end
    end
    return longest;
  endfunction

  // Both clocks run at the shift period of 10 ns
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Level under test in the shift mode
  `SCAN_DUT dut (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .rst_n     (1'b1),
    .ring_rst_n(1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    int unsigned seed;
    int shifts;
    seed = 32'h5ca1ab1e;
    shifts = LONGEST + PATTERN_BITS;
    $display("shifting %0d bits through %0d chains, longest %0d flops", shifts, CHAINS, LONGEST);

    // Shift a random pattern, one new bit per rising edge
    for (int k = 0; k < shifts; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        sent[k][i] = 1'($urandom(seed + 32'(k * CHAINS + i)));
      end
      @(negedge clk);
      scan_in = sent[k];
      @(posedge clk);
      #1;

      // Compare the scan outputs once each chain is full
      // After edge k the last flop holds the bit sent at edge k - (length - 1).
      for (int i = 0; i < CHAINS; i++) begin
        int from;
        from = k - (CHAIN_LENGTH[i] - 1);
        if (from >= 0 && from < PATTERN_BITS + (LONGEST - CHAIN_LENGTH[i])) begin
          compared[i]++;
          if (scan_out[i] !== (sent[from][i] ^ CHAIN_PARITY[i])) begin
            errors[i]++;
          end
        end
      end
      if (k % 1000 == 0) begin
        $display("  shift %0d of %0d", k, shifts);
      end
    end

    // Report each chain
    for (int i = 0; i < CHAINS; i++) begin
      $display("CHAIN %0d length %0d parity %0d compared %0d errors %0d %s", i, CHAIN_LENGTH[i],
               CHAIN_PARITY[i], compared[i], errors[i], (errors[i] == 0 && compared[i] >= PATTERN_BITS) ? "PASS" : "FAIL");
    end
    $finish;
  end

endmodule
