--- a/tb/frl_cluster_tb.sv
+++ b/tb/frl_cluster_tb.sv
@@ -2093,11 +2093,33 @@
   // BIST_STATUS of each node after the last March C-
   logic [31:0] bist_status [0:4];
 
+  // cycles from the run bit to done, 2,560 for each background and 5 more
+  localparam longint MARCH_CYCLES_CHANNEL = 17_925;
+  localparam longint MARCH_CYCLES_TOP = 20_485;
+
+  // Time each controller where the build allows it
+  // The sign-off command bars a bench from reaching into the design, so its
+  // bench runs March C- without this check; tests/run_bench.sh defines
+  // FRL_MACRO_PROBES and runs it.
+`ifdef FRL_MACRO_PROBES
+  bind mbist march_timer u_march_timer (.clk(clk), .run(run), .done(done));
+`endif
+
   // start March C- at every node, wait for each to finish and re-arm them
   task automatic run_march();
     longint limit;
+    for (int node = 0; node < 5; node++) frl_tb_pkg::march_cycles[node] = 0;
     write_top(TOP_BIST_CTRL, 32'h0000_0001);
     for (int c = 0; c < 4; c++) write_channel(c, CHAN_BIST_CTRL, 32'h0000_0001);
+
+    // check that every node has started, so that no status is left from an earlier run
+    wait_cycles(200);
+    for (int node = 0; node < 5; node++) begin
+      u_ring.read_register(node, BIST_STATUS, 0, bist_status[node]);
+      if (bist_status[node][0]) fail($sformatf("node %0d: BIST_STATUS %08h just after the run bit, expected not done",
+                                               node, bist_status[node]));
+    end
+
     for (int node = 0; node < 5; node++) begin
       limit = frl_tb_pkg::cycle + 60000;
       do begin
@@ -2107,6 +2129,21 @@
       $display("node %0d: BIST_STATUS %08h", node, bist_status[node]);
       if (!bist_status[node][0]) fail($sformatf("node %0d: BIST not done", node));
     end
+
+    // compare each run's length with the specification's
+`ifdef FRL_MACRO_PROBES
+    for (int node = 0; node < 5; node++) begin
+      longint expected;
+      expected = node == TOP_HOP ? MARCH_CYCLES_TOP : MARCH_CYCLES_CHANNEL;
+      $display("node %0d: done %0d cycles after the run bit", node, frl_tb_pkg::march_cycles[node]);
+      if (frl_tb_pkg::march_cycles[node] != expected)
+        fail($sformatf("node %0d: done %0d cycles after the run bit, expected %0d", node,
+                       frl_tb_pkg::march_cycles[node], expected));
+    end
+`else
+    $display("march: controller probes left out of this build, run length not checked");
+`endif
+
     write_top(TOP_BIST_CTRL, 32'h0000_0000);
     for (int c = 0; c < 4; c++) write_channel(c, CHAN_BIST_CTRL, 32'h0000_0000);
   endtask
@@ -2178,14 +2215,33 @@
     return 0;
   endfunction
 
+  // March C- repeated with an intra-word coupling in every macro, moved on at each run
+  localparam int SWEEP_RUNS = 12;
+
+  task automatic run_bist_sweep();
+    for (int sweep = 0; sweep < SWEEP_RUNS; sweep++) begin
+      $display("[%0t] sweep %0d, March C- run %0d of %0d", $time, sweep, sweep + 1, SWEEP_RUNS);
+      run_march();
+      for (int node = 0; node < 5; node++)
+        if ((bist_status[node] & 32'h0000_00F3) != 32'h0000_00F3)
+          fail($sformatf("sweep %0d: node %0d: BIST_STATUS %08h, expected every macro to fail", sweep, node,
+                         bist_status[node]));
+    end
+  endtask
+
   // March C- with a fault in one macro, which alone must fail
   task automatic run_bist_fault();
     string kind;
     string path;
     int fault_node;
     int fault_macro;
-    if (!$value$plusargs("sram_fault=%s", kind) || !(kind inside {"stuck", "transition", "coupling", "decoder"})) begin
-      fail("bist_fault needs +sram_fault=stuck, transition, coupling or decoder");
+    if (!$value$plusargs("sram_fault=%s", kind)
+        || !(kind inside {"stuck", "transition", "coupling", "decoder", "sweep"})) begin
+      fail("bist_fault needs +sram_fault=stuck, transition, coupling, decoder or sweep");
+      return;
+    end
+    if (kind == "sweep") begin
+      run_bist_sweep();
       return;
     end
     if (!$value$plusargs("fault_macro=%s", path) || !fault_target(path, fault_node, fault_macro)) begin
--- a/tb/frl_tb_pkg.sv
+++ b/tb/frl_tb_pkg.sv
@@ -14,6 +14,9 @@
   int error_limit = 20;
   longint cycle = 0;
 
+  // cycles from each node's run bit to its done, 0 until measured
+  longint march_cycles [0:4] = '{default: 0};
+
   // report one failed check
   function automatic void fail(input string message);
     error_count++;
--- /dev/null
+++ b/tb/march_timer.sv
@@ -0,0 +1,39 @@
+// March C- run length probe
+`timescale 1ns / 1ps
+module march_timer (
+  input logic clk,
+  input logic run,
+  input logic done
+);
+
+  string path = $sformatf("%m");
+  int channel = -1;
+  int node = 0;
+  bit timing = 0;
+  bit run_last = 0;
+  bit done_last = 0;
+  longint edges = 0;
+
+  // find the node of the controller this probe is bound into
+  initial begin
+    channel = activity_pkg::digit_after(path, "chan");
+    node = channel < 0 ? 0 : channel + 1;
+  end
+
+  // count edges from the one that samples the run bit rising to the first that samples done
+  always @(posedge clk) begin
+    if (run === 1'b1 && !run_last) begin
+      timing = 1;
+      edges = 0;
+    end else if (timing) begin
+      edges++;
+      if (done === 1'b1 && !done_last) begin
+        frl_tb_pkg::march_cycles[node] = edges;
+        timing = 0;
+      end
+    end
+    run_last = run === 1'b1;
+    done_last = done === 1'b1;
+  end
+
+endmodule
--- a/tb/models/fakeram_256x128.sv
+++ b/tb/models/fakeram_256x128.sv
@@ -16,16 +16,23 @@
     FAULT_STUCK,
     FAULT_TRANSITION,
     FAULT_COUPLING,
-    FAULT_DECODER
+    FAULT_DECODER,
+    FAULT_SWEEP
   } fault_kind_t;
 
+  typedef enum int {
+    COUPLING_IDEMPOTENT,
+    COUPLING_INVERSION,
+    COUPLING_STATE
+  } coupling_kind_t;
+
   fault_kind_t fault = FAULT_NONE;
   logic [7:0] fault_addr = 8'h5A;
   int fault_bit = 37;
   logic fault_value = 1'b1;
   logic [7:0] pair_addr = 8'hA5;
   int pair_bit = 21;
-  bit pair_invert = 1'b0;
+  coupling_kind_t coupling_kind = COUPLING_IDEMPOTENT;
   logic pair_forced = 1'b0;
 
   // take the fault from the plusargs when they name this instance
@@ -37,11 +44,21 @@
   string target;
   string coupling;
   int number;
+  int slot;
+  int burst;
 
   initial begin
     fault = FAULT_NONE;
     path = $sformatf("%m");
-    if ($value$plusargs("sram_fault=%s", kind) && $value$plusargs("fault_macro=%s", target)
+    if ($value$plusargs("sram_fault=%s", kind) && kind == "sweep") begin
+      fault = FAULT_SWEEP;
+      if ($value$plusargs("fault_addr=%h", number)) fault_addr = 8'(number);
+      pair_addr = fault_addr;
+      slot = 0;
+      for (int i = 0; i < path.len(); i++)
+        if (path[i] >= "0" && path[i] <= "9") slot = 4 * slot + int'(path[i]) - int'("0");
+      sweep_pair(0);
+    end else if ($value$plusargs("sram_fault=%s", kind) && $value$plusargs("fault_macro=%s", target)
         && path.len() > target.len() + 1
         && path.substr(path.len() - target.len() - 1, path.len() - 1) == {".", target}) begin
       case (kind)
@@ -58,8 +75,12 @@
       if ($value$plusargs("fault_pair_bit=%d", number)) pair_bit = number % 128;
       if ($value$plusargs("fault_forced=%d", number)) pair_forced = number[0];
       if ($value$plusargs("fault_coupling=%s", coupling)) begin
-        if (coupling != "inversion" && coupling != "idempotent") $error("%m: unknown +fault_coupling=%s", coupling);
-        pair_invert = coupling == "inversion";
+        case (coupling)
+          "idempotent": coupling_kind = COUPLING_IDEMPOTENT;
+          "inversion": coupling_kind = COUPLING_INVERSION;
+          "state": coupling_kind = COUPLING_STATE;
+          default: $error("%m: unknown +fault_coupling=%s", coupling);
+        endcase
       end
       case (fault)
         FAULT_STUCK:
@@ -67,12 +88,7 @@
         FAULT_TRANSITION:
           $display("%m: bit %0d of word %02h cannot change to %0d", fault_bit, fault_addr, fault_value);
         FAULT_COUPLING:
-          if (pair_invert)
-            $display("%m: bit %0d of word %02h changing to %0d inverts bit %0d of word %02h", fault_bit, fault_addr,
-                     fault_value, pair_bit, pair_addr);
-          else
-            $display("%m: bit %0d of word %02h changing to %0d forces bit %0d of word %02h to %0d", fault_bit,
-                     fault_addr, fault_value, pair_bit, pair_addr, pair_forced);
+          show_coupling(path);
         FAULT_DECODER:
           $display("%m: address %02h selects word %02h", fault_addr, pair_addr);
         default: ;
@@ -80,20 +96,69 @@
     end
   end
 
+  function automatic void show_coupling(input string name);
+    case (coupling_kind)
+      COUPLING_INVERSION:
+        $display("%s: bit %0d of word %02h changing to %0d inverts bit %0d of word %02h", name, fault_bit,
+                 fault_addr, fault_value, pair_bit, pair_addr);
+      COUPLING_STATE:
+        $display("%s: bit %0d of word %02h holding %0d forces bit %0d of word %02h to %0d", name, fault_bit,
+                 fault_addr, fault_value, pair_bit, pair_addr, pair_forced);
+      default:
+        $display("%s: bit %0d of word %02h changing to %0d forces bit %0d of word %02h to %0d", name, fault_bit,
+                 fault_addr, fault_value, pair_bit, pair_addr, pair_forced);
+    endcase
+  endfunction
+
+  // choose the sweep's coupling for this burst of accesses
+  // Bursts take turns at complementary positions, adjacent ones and positions
+  // one index bit apart. The slot, read from the digits of the path, starts
+  // each instance at its own positions and values.
+  function automatic void sweep_pair(input int index);
+    int width;
+    int step;
+    int position;
+    int flavor;
+    width = $bits(wd_in);
+    step = index / 3;
+    position = (slot + 16 * step) % width;
+    fault_bit = position;
+    case (index % 3)
+      0: pair_bit = width - 1 - position;
+      1: pair_bit = position == width - 1 ? position - 1 : position + 1;
+      default: pair_bit = position ^ (1 << ((slot + step) % $clog2($bits(wd_in))));
+    endcase
+    if (index % 3 == 1 && step % 2 == 1) begin
+      fault_bit = pair_bit;
+      pair_bit = position;
+    end
+
+    // The first four values need the pair written unequal, the last four equal.
+    flavor = (slot + index) % 8;
+    coupling_kind = flavor % 4 < 2 ? COUPLING_IDEMPOTENT : COUPLING_STATE;
+    fault_value = flavor % 2 == 0;
+    pair_forced = flavor < 4 ? fault_value : !fault_value;
+    show_coupling($sformatf("%s, sweep %0d", path, index));
+  endfunction
+
   // map the address to the word it selects
   function automatic logic [7:0] word_of(input logic [7:0] address);
     if (fault == FAULT_DECODER && address == fault_addr) return pair_addr;
     return address;
   endfunction
 
-  // a write that moves the aggressor bit to fault_value
-  function automatic bit aggressor_moves(input logic [7:0] word, input logic [127:0] data);
-    return fault == FAULT_COUPLING && word == fault_addr && mem[word][fault_bit] == !fault_value
-           && data[fault_bit] == fault_value;
+  // a write that moves the aggressor bit to fault_value, or for a state
+  // coupling a write to either word that leaves it holding fault_value
+  function automatic bit aggressor_couples(input logic [7:0] word, input logic [127:0] data);
+    if (fault != FAULT_COUPLING && fault != FAULT_SWEEP) return 0;
+    if (coupling_kind == COUPLING_STATE)
+      return word == fault_addr ? data[fault_bit] == fault_value
+                                : word == pair_addr && mem[fault_addr][fault_bit] == fault_value;
+    return word == fault_addr && mem[word][fault_bit] == !fault_value && data[fault_bit] == fault_value;
   endfunction
 
   function automatic logic victim_after(input logic victim);
-    return pair_invert ? !victim : pair_forced;
+    return coupling_kind == COUPLING_INVERSION ? !victim : pair_forced;
   endfunction
 
   // word as stored by a write
@@ -102,7 +167,7 @@
     result = data;
     if (fault == FAULT_TRANSITION && word == fault_addr && mem[word][fault_bit] == !fault_value)
       result[fault_bit] = !fault_value;
-    if (aggressor_moves(word, data) && pair_addr == word) result[pair_bit] = victim_after(result[pair_bit]);
+    if (aggressor_couples(word, data) && pair_addr == word) result[pair_bit] = victim_after(result[pair_bit]);
     return result;
   endfunction
 
@@ -119,7 +184,7 @@
     if (ce_in) begin
       if (we_in) begin
         mem[word_of(addr_in)] <= stored(word_of(addr_in), wd_in);
-        if (aggressor_moves(word_of(addr_in), wd_in) && pair_addr != word_of(addr_in)) begin
+        if (aggressor_couples(word_of(addr_in), wd_in) && pair_addr != word_of(addr_in)) begin
           mem[pair_addr][pair_bit] <= victim_after(mem[pair_addr][pair_bit]);
         end
       end
@@ -129,4 +194,17 @@
     end
   end
 
+  // move the sweep on in the first idle cycle after a burst
+  // The step is taken on the falling edge, so that no access meets a coupling
+  // that changes under it.
+  logic ce_last;
+
+  always @(negedge clk) begin
+    if (fault == FAULT_SWEEP && ce_in !== 1'b1 && ce_last === 1'b1) begin
+      burst <= burst + 1;
+      sweep_pair(burst + 1);
+    end
+    ce_last <= ce_in;
+  end
+
 endmodule
--- a/tb/models/fakeram_256x64.sv
+++ b/tb/models/fakeram_256x64.sv
@@ -16,16 +16,23 @@
     FAULT_STUCK,
     FAULT_TRANSITION,
     FAULT_COUPLING,
-    FAULT_DECODER
+    FAULT_DECODER,
+    FAULT_SWEEP
   } fault_kind_t;
 
+  typedef enum int {
+    COUPLING_IDEMPOTENT,
+    COUPLING_INVERSION,
+    COUPLING_STATE
+  } coupling_kind_t;
+
   fault_kind_t fault = FAULT_NONE;
   logic [7:0] fault_addr = 8'h5A;
   int fault_bit = 37;
   logic fault_value = 1'b1;
   logic [7:0] pair_addr = 8'hA5;
   int pair_bit = 21;
-  bit pair_invert = 1'b0;
+  coupling_kind_t coupling_kind = COUPLING_IDEMPOTENT;
   logic pair_forced = 1'b0;
 
   // take the fault from the plusargs when they name this instance
@@ -37,11 +44,21 @@
   string target;
   string coupling;
   int number;
+  int slot;
+  int burst;
 
   initial begin
     fault = FAULT_NONE;
     path = $sformatf("%m");
-    if ($value$plusargs("sram_fault=%s", kind) && $value$plusargs("fault_macro=%s", target)
+    if ($value$plusargs("sram_fault=%s", kind) && kind == "sweep") begin
+      fault = FAULT_SWEEP;
+      if ($value$plusargs("fault_addr=%h", number)) fault_addr = 8'(number);
+      pair_addr = fault_addr;
+      slot = 0;
+      for (int i = 0; i < path.len(); i++)
+        if (path[i] >= "0" && path[i] <= "9") slot = 4 * slot + int'(path[i]) - int'("0");
+      sweep_pair(0);
+    end else if ($value$plusargs("sram_fault=%s", kind) && $value$plusargs("fault_macro=%s", target)
         && path.len() > target.len() + 1
         && path.substr(path.len() - target.len() - 1, path.len() - 1) == {".", target}) begin
       case (kind)
@@ -58,8 +75,12 @@
       if ($value$plusargs("fault_pair_bit=%d", number)) pair_bit = number % 64;
       if ($value$plusargs("fault_forced=%d", number)) pair_forced = number[0];
       if ($value$plusargs("fault_coupling=%s", coupling)) begin
-        if (coupling != "inversion" && coupling != "idempotent") $error("%m: unknown +fault_coupling=%s", coupling);
-        pair_invert = coupling == "inversion";
+        case (coupling)
+          "idempotent": coupling_kind = COUPLING_IDEMPOTENT;
+          "inversion": coupling_kind = COUPLING_INVERSION;
+          "state": coupling_kind = COUPLING_STATE;
+          default: $error("%m: unknown +fault_coupling=%s", coupling);
+        endcase
       end
       case (fault)
         FAULT_STUCK:
@@ -67,12 +88,7 @@
         FAULT_TRANSITION:
           $display("%m: bit %0d of word %02h cannot change to %0d", fault_bit, fault_addr, fault_value);
         FAULT_COUPLING:
-          if (pair_invert)
-            $display("%m: bit %0d of word %02h changing to %0d inverts bit %0d of word %02h", fault_bit, fault_addr,
-                     fault_value, pair_bit, pair_addr);
-          else
-            $display("%m: bit %0d of word %02h changing to %0d forces bit %0d of word %02h to %0d", fault_bit,
-                     fault_addr, fault_value, pair_bit, pair_addr, pair_forced);
+          show_coupling(path);
         FAULT_DECODER:
           $display("%m: address %02h selects word %02h", fault_addr, pair_addr);
         default: ;
@@ -80,20 +96,69 @@
     end
   end
 
+  function automatic void show_coupling(input string name);
+    case (coupling_kind)
+      COUPLING_INVERSION:
+        $display("%s: bit %0d of word %02h changing to %0d inverts bit %0d of word %02h", name, fault_bit,
+                 fault_addr, fault_value, pair_bit, pair_addr);
+      COUPLING_STATE:
+        $display("%s: bit %0d of word %02h holding %0d forces bit %0d of word %02h to %0d", name, fault_bit,
+                 fault_addr, fault_value, pair_bit, pair_addr, pair_forced);
+      default:
+        $display("%s: bit %0d of word %02h changing to %0d forces bit %0d of word %02h to %0d", name, fault_bit,
+                 fault_addr, fault_value, pair_bit, pair_addr, pair_forced);
+    endcase
+  endfunction
+
+  // choose the sweep's coupling for this burst of accesses
+  // Bursts take turns at complementary positions, adjacent ones and positions
+  // one index bit apart. The slot, read from the digits of the path, starts
+  // each instance at its own positions and values.
+  function automatic void sweep_pair(input int index);
+    int width;
+    int step;
+    int position;
+    int flavor;
+    width = $bits(wd_in);
+    step = index / 3;
+    position = (slot + 16 * step) % width;
+    fault_bit = position;
+    case (index % 3)
+      0: pair_bit = width - 1 - position;
+      1: pair_bit = position == width - 1 ? position - 1 : position + 1;
+      default: pair_bit = position ^ (1 << ((slot + step) % $clog2($bits(wd_in))));
+    endcase
+    if (index % 3 == 1 && step % 2 == 1) begin
+      fault_bit = pair_bit;
+      pair_bit = position;
+    end
+
+    // The first four values need the pair written unequal, the last four equal.
+    flavor = (slot + index) % 8;
+    coupling_kind = flavor % 4 < 2 ? COUPLING_IDEMPOTENT : COUPLING_STATE;
+    fault_value = flavor % 2 == 0;
+    pair_forced = flavor < 4 ? fault_value : !fault_value;
+    show_coupling($sformatf("%s, sweep %0d", path, index));
+  endfunction
+
   // map the address to the word it selects
   function automatic logic [7:0] word_of(input logic [7:0] address);
     if (fault == FAULT_DECODER && address == fault_addr) return pair_addr;
     return address;
   endfunction
 
-  // a write that moves the aggressor bit to fault_value
-  function automatic bit aggressor_moves(input logic [7:0] word, input logic [63:0] data);
-    return fault == FAULT_COUPLING && word == fault_addr && mem[word][fault_bit] == !fault_value
-           && data[fault_bit] == fault_value;
+  // a write that moves the aggressor bit to fault_value, or for a state
+  // coupling a write to either word that leaves it holding fault_value
+  function automatic bit aggressor_couples(input logic [7:0] word, input logic [63:0] data);
+    if (fault != FAULT_COUPLING && fault != FAULT_SWEEP) return 0;
+    if (coupling_kind == COUPLING_STATE)
+      return word == fault_addr ? data[fault_bit] == fault_value
+                                : word == pair_addr && mem[fault_addr][fault_bit] == fault_value;
+    return word == fault_addr && mem[word][fault_bit] == !fault_value && data[fault_bit] == fault_value;
   endfunction
 
   function automatic logic victim_after(input logic victim);
-    return pair_invert ? !victim : pair_forced;
+    return coupling_kind == COUPLING_INVERSION ? !victim : pair_forced;
   endfunction
 
   // word as stored by a write
@@ -102,7 +167,7 @@
     result = data;
     if (fault == FAULT_TRANSITION && word == fault_addr && mem[word][fault_bit] == !fault_value)
       result[fault_bit] = !fault_value;
-    if (aggressor_moves(word, data) && pair_addr == word) result[pair_bit] = victim_after(result[pair_bit]);
+    if (aggressor_couples(word, data) && pair_addr == word) result[pair_bit] = victim_after(result[pair_bit]);
     return result;
   endfunction
 
@@ -119,7 +184,7 @@
     if (ce_in) begin
       if (we_in) begin
         mem[word_of(addr_in)] <= stored(word_of(addr_in), wd_in);
-        if (aggressor_moves(word_of(addr_in), wd_in) && pair_addr != word_of(addr_in)) begin
+        if (aggressor_couples(word_of(addr_in), wd_in) && pair_addr != word_of(addr_in)) begin
           mem[pair_addr][pair_bit] <= victim_after(mem[pair_addr][pair_bit]);
         end
       end
@@ -129,4 +194,17 @@
     end
   end
 
+  // move the sweep on in the first idle cycle after a burst
+  // The step is taken on the falling edge, so that no access meets a coupling
+  // that changes under it.
+  logic ce_last;
+
+  always @(negedge clk) begin
+    if (fault == FAULT_SWEEP && ce_in !== 1'b1 && ce_last === 1'b1) begin
+      burst <= burst + 1;
+      sweep_pair(burst + 1);
+    end
+    ce_last <= ce_in;
+  end
+
 endmodule
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -10,7 +10,9 @@
 if [ ${#runs[@]} -eq 0 ]; then
   runs=(workload rates fec route core_reset ring_reset ring_events slow lock bist overflow flood
         bist_stuck_256x64 bist_stuck_256x128 bist_transition_256x64 bist_transition_256x128
-        bist_coupling_256x64 bist_coupling_256x128 bist_decoder_256x64 bist_decoder_256x128)
+        bist_coupling_256x64 bist_coupling_256x128 bist_decoder_256x64 bist_decoder_256x128
+        bist_word_idempotent_256x64 bist_word_idempotent_256x128 bist_word_inversion_256x64
+        bist_word_inversion_256x128 bist_word_state_256x64 bist_word_state_256x128 bist_word_sweep)
 fi
 jobs=${BENCH_JOBS:-4}
 
@@ -24,6 +26,13 @@
   [bist_coupling_256x128]="+sram_fault=coupling +fault_macro=u_fec_buf3.u_ram +fault_addr=f0 +fault_bit=0 +fault_value=0 +fault_pair_addr=0f +fault_pair_bit=64 +fault_coupling=inversion"
   [bist_decoder_256x64]="+sram_fault=decoder +fault_macro=u_chan3.u_line_buf.u_bank0.u_ram +fault_addr=80 +fault_pair_addr=00"
   [bist_decoder_256x128]="+sram_fault=decoder +fault_macro=u_fec_buf0.u_ram +fault_addr=01 +fault_pair_addr=fe"
+  [bist_word_idempotent_256x64]="+sram_fault=coupling +fault_macro=u_chan2.u_line_buf.u_bank1.u_ram +fault_addr=20 +fault_bit=3 +fault_value=1 +fault_pair_addr=20 +fault_pair_bit=9 +fault_coupling=idempotent +fault_forced=1"
+  [bist_word_idempotent_256x128]="+sram_fault=coupling +fault_macro=u_fec_buf2.u_ram +fault_addr=9c +fault_bit=100 +fault_value=0 +fault_pair_addr=9c +fault_pair_bit=36 +fault_coupling=idempotent +fault_forced=0"
+  [bist_word_inversion_256x64]="+sram_fault=coupling +fault_macro=u_chan3.u_line_buf.u_bank2.u_ram +fault_addr=77 +fault_bit=40 +fault_value=1 +fault_pair_addr=77 +fault_pair_bit=41 +fault_coupling=inversion"
+  [bist_word_inversion_256x128]="+sram_fault=coupling +fault_macro=u_fec_buf1.u_ram +fault_addr=e1 +fault_bit=127 +fault_value=0 +fault_pair_addr=e1 +fault_pair_bit=0 +fault_coupling=inversion"
+  [bist_word_state_256x64]="+sram_fault=coupling +fault_macro=u_chan0.u_line_buf.u_bank0.u_ram +fault_addr=4b +fault_bit=17 +fault_value=1 +fault_pair_addr=4b +fault_pair_bit=49 +fault_coupling=state +fault_forced=1"
+  [bist_word_state_256x128]="+sram_fault=coupling +fault_macro=u_fec_buf3.u_ram +fault_addr=02 +fault_bit=8 +fault_value=0 +fault_pair_addr=02 +fault_pair_bit=7 +fault_coupling=state +fault_forced=0"
+  [bist_word_sweep]="+sram_fault=sweep"
 )
 
 cd "$root"
