// Line bank SRAM wrapper with BIST port
module sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  // select BIST or function port
  always_comb begin
    if (bist_sel) begin
      ram_ce = bist_ce;
      ram_we = bist_we;
      ram_addr = bist_addr;
      ram_wdata = bist_wdata;
    end else begin
      ram_ce = ce;
      ram_we = we;
      ram_addr = addr;
      ram_wdata = wdata;
    end
  end

  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

endmodule
