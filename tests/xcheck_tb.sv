// Unknown outputs after reset
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RUN_CYCLES = 200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic checking = 1'b0;

  always #0.5 clk = ~clk;

  // start the ring clock on a phase unrelated to clk
  initial begin
    #2.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  logic [71:0] tx_data [0:3];
  logic tx_valid [0:3];
  logic [303:0] nbr_out;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [7:0] scan_out;

  // hold every input at its idle value
  frl_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_l0_data     (72'd0),
    .rx_l0_valid    (1'b0),
    .rx_l1_data     (72'd0),
    .rx_l1_valid    (1'b0),
    .rx_l2_data     (72'd0),
    .rx_l2_valid    (1'b0),
    .rx_l3_data     (72'd0),
    .rx_l3_valid    (1'b0),
    .tx_c0_data     (tx_data[0]),
    .tx_c0_valid    (tx_valid[0]),
    .tx_c1_data     (tx_data[1]),
    .tx_c1_valid    (tx_valid[1]),
    .tx_c2_data     (tx_data[2]),
    .tx_c2_valid    (tx_valid[2]),
    .tx_c3_data     (tx_data[3]),
    .tx_c3_valid    (tx_valid[3]),
    .nbr_xbar_in    (304'd0),
    .nbr_xbar_out   (nbr_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // control outputs, top ports first, then the partitions' ports
  localparam int CONTROLS = 23;
  string control_name [CONTROLS] = '{
    "tx_c0_valid", "tx_c1_valid", "tx_c2_valid", "tx_c3_valid",
    "ring_out_valid", "ring_out_data", "scan_out",
    "u_chan0.lane_out_valid", "u_chan0.ring_out_valid", "u_chan0.ring_out_data", "u_chan0.scan_out",
    "u_chan1.lane_out_valid", "u_chan1.ring_out_valid", "u_chan1.ring_out_data", "u_chan1.scan_out",
    "u_chan2.lane_out_valid", "u_chan2.ring_out_valid", "u_chan2.ring_out_data", "u_chan2.scan_out",
    "u_chan3.lane_out_valid", "u_chan3.ring_out_valid", "u_chan3.ring_out_data", "u_chan3.scan_out"
  };
  logic [CONTROLS-1:0] control_unknown;

  assign control_unknown = {
    $isunknown(dut.u_chan3.scan_out), $isunknown(dut.u_chan3.ring_out_data),
    $isunknown(dut.u_chan3.ring_out_valid), $isunknown(dut.u_chan3.lane_out_valid),
    $isunknown(dut.u_chan2.scan_out), $isunknown(dut.u_chan2.ring_out_data),
    $isunknown(dut.u_chan2.ring_out_valid), $isunknown(dut.u_chan2.lane_out_valid),
    $isunknown(dut.u_chan1.scan_out), $isunknown(dut.u_chan1.ring_out_data),
    $isunknown(dut.u_chan1.ring_out_valid), $isunknown(dut.u_chan1.lane_out_valid),
    $isunknown(dut.u_chan0.scan_out), $isunknown(dut.u_chan0.ring_out_data),
    $isunknown(dut.u_chan0.ring_out_valid), $isunknown(dut.u_chan0.lane_out_valid),
    $isunknown(scan_out), $isunknown(ring_out_data), $isunknown(ring_out_valid),
    $isunknown(tx_valid[3]), $isunknown(tx_valid[2]), $isunknown(tx_valid[1]), $isunknown(tx_valid[0])
  };

  // data outputs, reported only
  localparam int DATAPATHS = 5;
  string data_name [DATAPATHS] = '{"tx_c0_data", "tx_c1_data", "tx_c2_data", "tx_c3_data", "nbr_xbar_out"};
  logic [DATAPATHS-1:0] data_unknown;

  assign data_unknown = {
    $isunknown(nbr_out), $isunknown(tx_data[3]), $isunknown(tx_data[2]),
    $isunknown(tx_data[1]), $isunknown(tx_data[0])
  };

  // count unknown cycles of each output
  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int data_cycles [DATAPATHS];
  int cycle = 0;

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control_unknown[i]) begin
          if (unknown_cycles[i] == 0) first_unknown[i] = cycle;
          unknown_cycles[i]++;
        end
      end
      for (int i = 0; i < DATAPATHS; i++) begin
        if (data_unknown[i]) data_cycles[i]++;
      end
    end
  end

  int passed = 0;
  int failed = 0;
  int reset_cycles = 40;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 40;

    // hold both resets, or skip them to see the check fail
    if ($test$plusargs("no_reset")) begin
      $display("xcheck: resets never asserted");
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      $display("xcheck: resets held for %0d core cycles", reset_cycles);
    end
    repeat (reset_cycles) @(posedge clk);

    // release them, the ring reset first
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: resets released at %0t", $time);

    // check every core cycle after the release
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    $display("xcheck: %0d core cycles checked", cycle);

    // report control outputs
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] == 0) begin
        passed++;
        $display("PASS  %-24s known in every cycle", control_name[i]);
      end else begin
        failed++;
        $display("FAIL  %-24s unknown in %0d cycles, first in cycle %0d",
                 control_name[i], unknown_cycles[i], first_unknown[i]);
      end
    end

    // report data outputs
    for (int i = 0; i < DATAPATHS; i++) begin
      $display("note  %-24s unknown in %0d of %0d cycles (datapath, not judged)",
               data_name[i], data_cycles[i], cycle);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
