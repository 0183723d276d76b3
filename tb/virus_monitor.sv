// Power virus activity monitor
`timescale 1ns / 1ps
module virus_monitor
  import frl_tb_pkg::*;
  import activity_pkg::*;
(
  input logic         clk,
  input logic         rx_valid [0:3],
  input logic         tx_valid [0:3],
  input logic [303:0] nbr_in,
  input logic [303:0] nbr_out
);

  localparam int WORD_BITS = 72;
  localparam int LANE_BITS = 18;
  localparam int LINK_LANES = 4;
  localparam real SUPERBLOCK_CYCLES = 766.5;
  localparam int FEC_WORDS = 256;
  localparam int VIDEO_PACKET = 255;

  // A FEC buffer can take no more accesses than its words need, and no fewer
  // may be made without losing data, so its share is held close to 100% on
  // both sides. The workload's video is 75% of the input payload, below the
  // 83% that 4 x 10 Gbps carries, so the line banks reach about 89% of their
  // legal cycles and are held to 85%.
  localparam real FEC_LOW_PCT = 99.0;
  localparam real FEC_HIGH_PCT = 101.0;
  localparam real BANK_LOW_PCT = 85.0;
  localparam real BANK_HIGH_PCT = 100.0;

  // Bind a probe into each SRAM model where the build allows it
  // The sign-off command bars a bench from reaching into the design, so its
  // bench leaves the probes and the SRAM checks out; tests/run_bench.sh
  // defines FRL_MACRO_PROBES and runs them.
`ifdef FRL_MACRO_PROBES
  bind fakeram_256x64 macro_probe u_activity (.clk(clk), .ce(ce_in), .we(we_in));
  bind fakeram_256x128 macro_probe u_activity (.clk(clk), .ce(ce_in), .we(we_in));
`endif

  longint cycles = 0;
  longint rx_words [0:3];
  longint tx_words [0:3];
  int in_toggles [0:303];
  int out_toggles [0:303];
  logic [303:0] in_last = '0;
  logic [303:0] out_last = '0;
  realtime from_ns = 0;
  realtime to_ns = 0;

  // count words and bus toggles while the window is open
  always @(posedge clk) begin
    logic [303:0] in_changed;
    logic [303:0] out_changed;
    if (counting) begin
      cycles++;
      for (int k = 0; k < 4; k++) begin
        rx_words[k] += longint'(rx_valid[k] === 1'b1);
        tx_words[k] += longint'(tx_valid[k] === 1'b1);
      end
      in_changed = nbr_in ^ in_last;
      out_changed = nbr_out ^ out_last;
      for (int i = 0; i < 304; i++) begin
        in_toggles[i] += int'(in_changed[i] === 1'b1);
        out_toggles[i] += int'(out_changed[i] === 1'b1);
      end
    end
    in_last = nbr_in;
    out_last = nbr_out;
  end

  task automatic open_window();
    @(negedge clk);
    cycles = 0;
    for (int k = 0; k < 4; k++) begin
      rx_words[k] = 0;
      tx_words[k] = 0;
    end
    for (int i = 0; i < 304; i++) begin
      in_toggles[i] = 0;
      out_toggles[i] = 0;
    end
    clear_counts();
    counting = 1;
    from_ns = $realtime;
    $display("[%0t] virus window opened", $time);
  endtask

  task automatic close_window();
    @(negedge clk);
    counting = 0;
    to_ns = $realtime;
    $display("[%0t] virus window closed after %0d cycles", $time, cycles);
  endtask

  // judge a rate in bits a cycle, allowing two words of phase at the window's ends
  function automatic void check_rate(input string what, input string figure, input longint words, input int lanes,
                                     input int rate, input real period_ns);
    real bits;
    real expected;
    real slack;
    bits = real'(words) * lanes * LANE_BITS;
    expected = real'(cycles) * lanes * rate;
    slack = 2.0 * lanes * LANE_BITS;
    $display("%s: %0d words in %0d cycles, %0.3f Gbps, %0d x %0d Gbps expected", what, words, cycles,
             bits / (real'(cycles) * period_ns), lanes, rate);
    $display("FIGURE %s %0.3f", figure, bits / (real'(cycles) * period_ns));
    if (bits < expected - slack || bits > expected + slack)
      fail($sformatf("virus: %s at %0.3f Gbps, not %0d x %0d Gbps", what, bits / (real'(cycles) * period_ns),
                     lanes, rate));
  endfunction

  // judge one macro's accesses against its legal cycles
  function automatic void check_macro(input int index, input real legal, input real low_pct, input real high_pct);
    longint accesses;
    real share;
    accesses = writes[index] + reads[index];
    share = 100.0 * real'(accesses) / legal;
    $display("%s: %0d writes and %0d reads in %0d cycles, duty %0.2f%%, %0.2f%% of %0.0f legal cycles",
             macro_name(index), writes[index], reads[index], cycles, 100.0 * real'(accesses) / real'(cycles),
             share, legal);
    $display("FIGURE virus_%s_legal_pct %0.2f", macro_name(index), share);
    if (probes[index] != 1)
      fail($sformatf("virus: %0d activity probes in %s, expected one", probes[index], macro_name(index)));
    else if (share < low_pct || share > high_pct)
      fail($sformatf("virus: %s accessed in %0.2f%% of its legal cycles, outside %0.0f%% to %0.0f%%",
                     macro_name(index), share, low_pct, high_pct));
  endfunction

  // judge the window at 4 x in_rate Gbps in and out_lanes x out_rate Gbps out
  task automatic check(input int in_rate, input int out_lanes, input int out_rate, input real period_ns);
    real output_groups;
    real video_groups;
    int least;
    if (cycles == 0) begin
      fail("virus: the window holds no cycle");
      return;
    end
    $display("virus window: %0d cycles of %0.3f ns, from %0.1f to %0.1f ns", cycles, period_ns, from_ns, to_ns);
    $display("FIGURE virus_clk_period_ns %0.3f", period_ns);
    $display("FIGURE virus_from_ns %0.1f", from_ns);
    $display("FIGURE virus_to_ns %0.1f", to_ns);

    // rates at the ports
    for (int k = 0; k < 4; k++)
      check_rate($sformatf("link %0d accepted", k), $sformatf("virus_link%0d_accepted_gbps", k), rx_words[k],
                 LINK_LANES, in_rate, period_ns);
    for (int c = 0; c < 4; c++)
      check_rate($sformatf("channel %0d sent", c), $sformatf("virus_chan%0d_sent_gbps", c), tx_words[c],
                 out_lanes, out_rate, period_ns);

`ifdef FRL_MACRO_PROBES
    // FEC buffers: every word written once and read out once
    for (int k = 0; k < 4; k++)
      check_macro(FEC_FIRST + k, real'(cycles) * 2 * FEC_WORDS / SUPERBLOCK_CYCLES, FEC_LOW_PCT, FEC_HIGH_PCT);

    // line banks: a quarter of the video that the output can carry, written once and read once
    output_groups = 502.0 * out_lanes * out_rate / (LANE_BITS * (out_lanes + 2040.0));
    video_groups = output_groups * VIDEO_PACKET / (VIDEO_PACKET + 1);
    for (int m = 0; m < FEC_FIRST; m++)
      check_macro(m, real'(cycles) * 2 * video_groups / 4, BANK_LOW_PCT, BANK_HIGH_PCT);
`else
    $display("virus: SRAM probes left out of this build, SRAM duty not checked");
`endif

    // neighbour bus bits at both ports
    least = 1 << 30;
    for (int i = 0; i < 304; i++) begin
      if (in_toggles[i] < least) least = in_toggles[i];
      if (out_toggles[i] < least) least = out_toggles[i];
    end
    $display("neighbour bus: the least toggled of 608 port bits toggled in %0d of %0d cycles", least, cycles);
    $display("FIGURE virus_nbr_toggle_pct %0.2f", 100.0 * real'(least) / real'(cycles));
    if (longint'(least) != cycles)
      fail($sformatf("virus: a neighbour bus bit toggled in %0d of %0d cycles, not in every cycle", least, cycles));
  endtask

endmodule
