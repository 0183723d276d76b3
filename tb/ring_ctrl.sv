// Configuration ring controller
`timescale 1ns / 1ps
module ring_ctrl
  import frl_tb_pkg::*;
(
  input  logic       ring_clk,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam int TIMEOUT_CYCLES = 120;

  // frames seen at the ring output
  logic [7:0] collect [0:15];
  int collect_length = 0;
  logic [7:0] frame [0:15];
  int frame_length = 0;
  int frame_count = 0;
  longint ring_cycle = 0;
  longint frame_end_cycle = 0;
  int worst_latency = 0;
  int last_latency = 0;

  // where the last frame started at each port, and output cycles not idle
  longint in_start_ring_cycle = 0;
  longint out_start_cycle = 0;
  longint out_busy_cycles = 0;
  bit in_last_valid = 0;

  initial begin
    ring_in_data = 8'd0;
    ring_in_valid = 1'b0;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_in_valid === 1'b1 && !in_last_valid) in_start_ring_cycle = ring_cycle;
    in_last_valid = ring_in_valid === 1'b1;
    if (ring_out_valid !== 1'b0) out_busy_cycles++;
    if (ring_out_valid === 1'b1 && collect_length == 0) out_start_cycle = frl_tb_pkg::cycle;

    if (ring_out_valid === 1'b1) begin
      if (collect_length < 16) collect[collect_length] = ring_out_data;
      collect_length++;
    end else if (collect_length > 0) begin
      for (int i = 0; i < 16; i++) frame[i] = collect[i];
      frame_length = collect_length;
      frame_end_cycle = ring_cycle;
      frame_count++;
      collect_length = 0;
    end
  end

  // drive bytes on consecutive ring cycles, then one idle cycle
  // Each byte is driven at a falling edge, so that the next rising edge
  // samples it in every simulator. Driven at the rising edge, a byte was
  // taken at that same edge by registers behind a clock tree in a netlist,
  // or by the RTL's input register in Verilator.
  task automatic send(input logic [7:0] bytes [0:15], input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in_data <= bytes[i];
      ring_in_valid <= 1'b1;
    end
    @(negedge ring_clk);
    ring_in_data <= 8'd0;
    ring_in_valid <= 1'b0;
    @(posedge ring_clk);
  endtask

  // wait for the next frame at the output, or time out
  task automatic receive(input int count_before, output bit received);
    int waited;
    waited = 0;
    while (frame_count == count_before && waited < TIMEOUT_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    received = frame_count != count_before;
    last_latency = waited;
    if (received && waited > worst_latency) worst_latency = waited;
  endtask

  // send one command frame and check its response
  task automatic command(input logic [1:0] op, input int hop, input logic [7:0] address,
                         input logic [31:0] value, input int expected_status,
                         output logic [31:0] result);
    logic [7:0] bytes [0:15];
    int count_before;
    bit received;
    int status;
    bytes[0] = {op, 3'b000, 3'(hop)};
    bytes[1] = address;
    for (int i = 0; i < 4; i++) bytes[2 + i] = value[8 * i +: 8];
    count_before = frame_count;
    send(bytes, 6);
    receive(count_before, received);
    result = 32'd0;
    if (!received) begin
      fail($sformatf("ring: no response to %s of hop %0d address %02h", op == 2'b01 ? "write" : "read",
                     hop, address));
      return;
    end
    if (frame_length != 6) begin
      fail($sformatf("ring: response of %0d bytes", frame_length));
      return;
    end
    status = int'(frame[0][5:3]);
    result = {frame[5], frame[4], frame[3], frame[2]};
    if (frame[0][7:6] != 2'b11 || frame[1] != address)
      fail($sformatf("ring: response %02h %02h to address %02h", frame[0], frame[1], address));
    if (status != expected_status)
      fail($sformatf("ring: %s of hop %0d address %02h value %08h gave status %0d, expected %0d",
                     op == 2'b01 ? "write" : "read", hop, address, value, status, expected_status));
  endtask

  task automatic write_register(input int hop, input logic [7:0] address, input logic [31:0] value,
                                input int expected_status);
    logic [31:0] result;
    command(2'b01, hop, address, value, expected_status, result);
    if (expected_status == 0 && result != value)
      fail($sformatf("ring: write of %08h to hop %0d address %02h reads back %08h", value, hop, address,
                     result));
  endtask

  task automatic read_register(input int hop, input logic [7:0] address, input int expected_status,
                               output logic [31:0] value);
    command(2'b10, hop, address, 32'd0, expected_status, value);
  endtask

  // send a frame that must pass or vanish without a response
  task automatic send_raw(input logic [7:0] bytes [0:15], input int length, output bit received,
                          output int count_before);
    count_before = frame_count;
    send(bytes, length);
    receive(count_before, received);
  endtask

endmodule
