// Behavioural model of the 256x64 SRAM macro
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // test fault of this instance
  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_TRANSITION,
    FAULT_COUPLING,
    FAULT_DECODER
  } fault_kind_t;

  fault_kind_t fault = FAULT_NONE;
  logic [7:0] fault_addr = 8'h5A;
  int fault_bit = 37;
  logic fault_value = 1'b1;
  logic [7:0] pair_addr = 8'hA5;
  int pair_bit = 21;
  bit pair_invert = 1'b0;
  logic pair_forced = 1'b0;

  // take the fault from the plusargs when they name this instance
  // Every other instance, and every run without the plusargs, keeps the plain
  // model. The strings sit at module level because a block that declares
  // variables adds its name to %m.
  string path;
  string kind;
  string target;
  string coupling;
  int number;

  initial begin
    fault = FAULT_NONE;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", kind) && $value$plusargs("fault_macro=%s", target)
        && path.len() > target.len() + 1
        && path.substr(path.len() - target.len() - 1, path.len() - 1) == {".", target}) begin
      case (kind)
        "stuck": fault = FAULT_STUCK;
        "transition": fault = FAULT_TRANSITION;
        "coupling": fault = FAULT_COUPLING;
        "decoder": fault = FAULT_DECODER;
        default: $error("%m: unknown +sram_fault=%s", kind);
      endcase
      if ($value$plusargs("fault_addr=%h", number)) fault_addr = 8'(number);
      if ($value$plusargs("fault_bit=%d", number)) fault_bit = number % 64;
      if ($value$plusargs("fault_value=%d", number)) fault_value = number[0];
      if ($value$plusargs("fault_pair_addr=%h", number)) pair_addr = 8'(number);
      if ($value$plusargs("fault_pair_bit=%d", number)) pair_bit = number % 64;
      if ($value$plusargs("fault_forced=%d", number)) pair_forced = number[0];
      if ($value$plusargs("fault_coupling=%s", coupling)) begin
        if (coupling != "inversion" && coupling != "idempotent") $error("%m: unknown +fault_coupling=%s", coupling);
        pair_invert = coupling == "inversion";
      end
      case (fault)
        FAULT_STUCK:
          $display("%m: bit %0d of word %02h stuck at %0d", fault_bit, fault_addr, fault_value);
        FAULT_TRANSITION:
          $display("%m: bit %0d of word %02h cannot change to %0d", fault_bit, fault_addr, fault_value);
        FAULT_COUPLING:
          if (pair_invert)
            $display("%m: bit %0d of word %02h changing to %0d inverts bit %0d of word %02h", fault_bit, fault_addr,
                     fault_value, pair_bit, pair_addr);
          else
            $display("%m: bit %0d of word %02h changing to %0d forces bit %0d of word %02h to %0d", fault_bit,
                     fault_addr, fault_value, pair_bit, pair_addr, pair_forced);
        FAULT_DECODER:
          $display("%m: address %02h selects word %02h", fault_addr, pair_addr);
        default: ;
      endcase
    end
  end

  // map the address to the word it selects
  function automatic logic [7:0] word_of(input logic [7:0] address);
    if (fault == FAULT_DECODER && address == fault_addr) return pair_addr;
    return address;
  endfunction

  // a write that moves the aggressor bit to fault_value
  function automatic bit aggressor_moves(input logic [7:0] word, input logic [63:0] data);
    return fault == FAULT_COUPLING && word == fault_addr && mem[word][fault_bit] == !fault_value
           && data[fault_bit] == fault_value;
  endfunction

  function automatic logic victim_after(input logic victim);
    return pair_invert ? !victim : pair_forced;
  endfunction

  // word as stored by a write
  function automatic logic [63:0] stored(input logic [7:0] word, input logic [63:0] data);
    logic [63:0] result;
    result = data;
    if (fault == FAULT_TRANSITION && word == fault_addr && mem[word][fault_bit] == !fault_value)
      result[fault_bit] = !fault_value;
    if (aggressor_moves(word, data) && pair_addr == word) result[pair_bit] = victim_after(result[pair_bit]);
    return result;
  endfunction

  // word as read
  function automatic logic [63:0] fetched(input logic [7:0] word);
    logic [63:0] result;
    result = mem[word];
    if (fault == FAULT_STUCK && word == fault_addr) result[fault_bit] = fault_value;
    return result;
  endfunction

  // write stores the word as given, read data follows one cycle later
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[word_of(addr_in)] <= stored(word_of(addr_in), wd_in);
        if (aggressor_moves(word_of(addr_in), wd_in) && pair_addr != word_of(addr_in)) begin
          mem[pair_addr][pair_bit] <= victim_after(mem[pair_addr][pair_bit]);
        end
      end
      rd_out <= fetched(word_of(addr_in));
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
