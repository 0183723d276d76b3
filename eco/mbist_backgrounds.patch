--- a/rtl/common/mbist.sv
+++ b/rtl/common/mbist.sv
@@ -43,11 +43,19 @@
   logic access_write;
   logic data_bit;
   logic last_address;
+  logic [15:0] background;
+  logic [CHUNKS-1:1] background_slice;
+  logic [CHUNKS-1:0] background_invert;
+  logic background_last;
 
   logic read_issued;
   logic read_expect;
   logic compare_valid;
   logic compare_expect;
+  logic [15:0] compare_background;
+  logic [CHUNKS-1:1] compare_slice;
+  logic [CHUNKS-1:0] compare_invert;
+  logic [W-1:0] compare_word;
   logic [W-1:0] rdata [4];
   logic [CHUNKS-1:0] chunk_fail [4];
   logic chunk_valid;
@@ -101,10 +109,14 @@
       if (element == ELEMENT_WRITE0 || element == ELEMENT_READ0 || write_phase) begin
         write_phase <= 1'b0;
         if (last_address) begin
-          if (element_last) begin
+          if (element_last && background_last) begin
             active <= 1'b0;
           end
-          element <= element + 3'd1;
+          if (element_last && !background_last) begin
+            element <= ELEMENT_WRITE0;
+          end else begin
+            element <= element + 3'd1;
+          end
           address <= (element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R0_W1) ? 8'd255 : 8'd0;
         end else if (descending) begin
           address <= address - 8'd1;
@@ -117,6 +129,37 @@
     end
   end
 
+  // step through the backgrounds
+  // A background is one 16-bit pattern in every slice, inverted in the slices
+  // that background_slice marks, and slice 0 is never inverted. Each stripe
+  // takes bit i of the word from bit i / 2 of the one before, which the two
+  // registers follow without a pass count. The stripe after runs of 8 bits
+  // inverts the odd slices, and the one after the widest stripe is solid.
+  assign background_invert = {background_slice, 1'b0};
+
+  always_ff @(posedge clk) begin
+    if (rst || start) begin
+      background <= 16'haaaa;
+      background_slice <= '0;
+    end else if (active && element_last && last_address) begin
+      for (int i = 0; i < 16; i++) begin
+        background[i] <= background[i / 2];
+      end
+      for (int c = 1; c < CHUNKS; c++) begin
+        if (c % 2 == 1) begin
+          background_slice[c] <= background_invert[c / 2] ^ background[8] ^ background[0];
+        end else begin
+          background_slice[c] <= background_invert[c / 2];
+        end
+      end
+    end
+  end
+
+  // mark the solid background
+  // The top bit of the word is set in every stripe and clear in the solid
+  // background, so it marks the last pass without a decode.
+  assign background_last = !(background[15] ^ background_slice[CHUNKS-1]);
+
   // drive the macro port
   // The port select is held in one register for each macro, so that each
   // copy can sit beside its macro's port multiplexer.
@@ -136,7 +179,9 @@
     bist_we <= access_write;
     bist_addr <= address;
     read_expect <= element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R1_W0;
-    bist_wdata <= {W{data_bit}};
+    for (int c = 0; c < CHUNKS; c++) begin
+      bist_wdata[16 * c +: 16] <= background ^ {16{background_invert[c] ^ data_bit}};
+    end
   end
 
   // compare read data in two steps
@@ -156,10 +201,29 @@
     compare_expect <= read_expect;
   end
 
+  // keep the background of each read for its compare
+  // The background steps at the last read of a pass, before that read is
+  // compared. In a read cycle the data bit equals read_expect, so the write
+  // data register holds the read's background, inverted where read_expect is
+  // set, and the XOR with read_expect restores the background.
+  always_ff @(posedge clk) begin
+    compare_background <= bist_wdata[15:0] ^ {16{read_expect}};
+    for (int c = 1; c < CHUNKS; c++) begin
+      compare_slice[c] <= bist_wdata[16 * c] ^ bist_wdata[0];
+    end
+  end
+
+  assign compare_invert = {compare_slice, 1'b0};
+
+  // form the expected word of each slice
+  for (genvar c = 0; c < CHUNKS; c++) begin : g_expect
+    assign compare_word[16 * c +: 16] = compare_background ^ {16{compare_invert[c] ^ compare_expect}};
+  end
+
   for (genvar m = 0; m < 4; m++) begin : g_macro
     for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
       always_ff @(posedge clk) begin
-        chunk_fail[m][c] <= |(rdata[m][16 * c +: 16] ^ {16{compare_expect}});
+        chunk_fail[m][c] <= |(rdata[m][16 * c +: 16] ^ compare_word[16 * c +: 16]);
       end
     end
   end
@@ -170,7 +234,7 @@
       draining <= 1'b0;
       drain_count <= 2'd0;
     end else if (active && element_last && last_address) begin
-      draining <= 1'b1;
+      draining <= background_last;
       drain_count <= 2'd0;
     end else if (draining) begin
       drain_count <= drain_count + 2'd1;
