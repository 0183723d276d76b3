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
    FAULT_DECODER,
    FAULT_SWEEP
  } fault_kind_t;

  typedef enum int {
    COUPLING_IDEMPOTENT,
    COUPLING_INVERSION,
    COUPLING_STATE
  } coupling_kind_t;

  fault_kind_t fault = FAULT_NONE;
  logic [7:0] fault_addr = 8'h5A;
  int fault_bit = 37;
  logic fault_value = 1'b1;
  logic [7:0] pair_addr = 8'hA5;
  int pair_bit = 21;
  coupling_kind_t coupling_kind = COUPLING_IDEMPOTENT;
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
  int slot;
  int burst;

  initial begin
    fault = FAULT_NONE;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", kind) && kind == "sweep") begin
      fault = FAULT_SWEEP;
      if ($value$plusargs("fault_addr=%h", number)) fault_addr = 8'(number);
      pair_addr = fault_addr;
      slot = 0;
      for (int i = 0; i < path.len(); i++)
        if (path[i] >= "0" && path[i] <= "9") slot = 4 * slot + int'(path[i]) - int'("0");
      sweep_pair(0);
    end else if ($value$plusargs("sram_fault=%s", kind) && $value$plusargs("fault_macro=%s", target)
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
        case (coupling)
          "idempotent": coupling_kind = COUPLING_IDEMPOTENT;
          "inversion": coupling_kind = COUPLING_INVERSION;
          "state": coupling_kind = COUPLING_STATE;
          default: $error("%m: unknown +fault_coupling=%s", coupling);
        endcase
      end
      case (fault)
        FAULT_STUCK:
          $display("%m: bit %0d of word %02h stuck at %0d", fault_bit, fault_addr, fault_value);
        FAULT_TRANSITION:
          $display("%m: bit %0d of word %02h cannot change to %0d", fault_bit, fault_addr, fault_value);
        FAULT_COUPLING:
          show_coupling(path);
        FAULT_DECODER:
          $display("%m: address %02h selects word %02h", fault_addr, pair_addr);
        default: ;
      endcase
    end
  end

  function automatic void show_coupling(input string name);
    case (coupling_kind)
      COUPLING_INVERSION:
        $display("%s: bit %0d of word %02h changing to %0d inverts bit %0d of word %02h", name, fault_bit,
                 fault_addr, fault_value, pair_bit, pair_addr);
      COUPLING_STATE:
        $display("%s: bit %0d of word %02h holding %0d forces bit %0d of word %02h to %0d", name, fault_bit,
                 fault_addr, fault_value, pair_bit, pair_addr, pair_forced);
      default:
        $display("%s: bit %0d of word %02h changing to %0d forces bit %0d of word %02h to %0d", name, fault_bit,
                 fault_addr, fault_value, pair_bit, pair_addr, pair_forced);
    endcase
  endfunction

  // choose the sweep's coupling for this burst of accesses
  // Bursts take turns at complementary positions, adjacent ones and positions
  // one index bit apart. The slot, read from the digits of the path, starts
  // each instance at its own positions and values.
  function automatic void sweep_pair(input int index);
    int width;
    int step;
    int position;
    int flavor;
    width = $bits(wd_in);
    step = index / 3;
    position = (slot + 16 * step) % width;
    fault_bit = position;
    case (index % 3)
      0: pair_bit = width - 1 - position;
      1: pair_bit = position == width - 1 ? position - 1 : position + 1;
      default: pair_bit = position ^ (1 << ((slot + step) % $clog2($bits(wd_in))));
    endcase
    if (index % 3 == 1 && step % 2 == 1) begin
      fault_bit = pair_bit;
      pair_bit = position;
    end

    // The first four values need the pair written unequal, the last four equal.
    flavor = (slot + index) % 8;
    coupling_kind = flavor % 4 < 2 ? COUPLING_IDEMPOTENT : COUPLING_STATE;
    fault_value = flavor % 2 == 0;
    pair_forced = flavor < 4 ? fault_value : !fault_value;
    show_coupling($sformatf("%s, sweep %0d", path, index));
  endfunction

  // map the address to the word it selects
  function automatic logic [7:0] word_of(input logic [7:0] address);
    if (fault == FAULT_DECODER && address == fault_addr) return pair_addr;
    return address;
  endfunction

  // a write that moves the aggressor bit to fault_value, or for a state
  // coupling a write to either word that leaves it holding fault_value
  function automatic bit aggressor_couples(input logic [7:0] word, input logic [63:0] data);
    if (fault != FAULT_COUPLING && fault != FAULT_SWEEP) return 0;
    if (coupling_kind == COUPLING_STATE)
      return word == fault_addr ? data[fault_bit] == fault_value
                                : word == pair_addr && mem[fault_addr][fault_bit] == fault_value;
    return word == fault_addr && mem[word][fault_bit] == !fault_value && data[fault_bit] == fault_value;
  endfunction

  function automatic logic victim_after(input logic victim);
    return coupling_kind == COUPLING_INVERSION ? !victim : pair_forced;
  endfunction

  // word as stored by a write
  function automatic logic [63:0] stored(input logic [7:0] word, input logic [63:0] data);
    logic [63:0] result;
    result = data;
    if (fault == FAULT_TRANSITION && word == fault_addr && mem[word][fault_bit] == !fault_value)
      result[fault_bit] = !fault_value;
    if (aggressor_couples(word, data) && pair_addr == word) result[pair_bit] = victim_after(result[pair_bit]);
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
        if (aggressor_couples(word_of(addr_in), wd_in) && pair_addr != word_of(addr_in)) begin
          mem[pair_addr][pair_bit] <= victim_after(mem[pair_addr][pair_bit]);
        end
      end
      rd_out <= fetched(word_of(addr_in));
    end else begin
      rd_out <= 'x;
    end
  end

  // move the sweep on in the first idle cycle after a burst
  // The step is taken on the falling edge, so that no access meets a coupling
  // that changes under it.
  logic ce_last;

  always @(negedge clk) begin
    if (fault == FAULT_SWEEP && ce_in !== 1'b1 && ce_last === 1'b1) begin
      burst <= burst + 1;
      sweep_pair(burst + 1);
    end
    ce_last <= ce_in;
  end

endmodule
