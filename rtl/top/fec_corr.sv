// FEC corrector
module fec_corr
  import frl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   req_valid,
  input  logic [7:0]   req_slot,
  input  logic [511:0] req_synd,
  output logic [3:0]   req_ack,
  output logic         cw_valid,
  output logic [1:0]   cw_link,
  output logic [1:0]   cw_slot,
  output logic [2:0]   cw_index,
  output logic [5:0]   cw_addr,
  output logic [3:0]   cw_lane,
  output logic [7:0]   cw_value,
  output logic         cd_valid,
  output logic [1:0]   cd_link,
  output logic [1:0]   cd_slot,
  output logic         cd_unrep
);

  // time each step from the capture
  localparam logic [5:0] STEP_ISSUE = 6'd1;
  localparam logic [5:0] STEP_INVERT = 6'd7;
  localparam logic [5:0] STEP_SEARCH = 6'd10;
  localparam logic [5:0] STEP_VALUE = 6'd28;
  localparam logic [5:0] STEP_EMIT = 6'd31;
  localparam logic [5:0] STEP_DONE = 6'd39;

  logic         busy;
  logic [5:0]   step;
  logic [1:0]   last_link;
  logic [1:0]   grant_link;
  logic [1:0]   pick;
  logic         waiting;
  logic [1:0]   candidate;
  logic         ready;
  logic         start;
  logic         cancel;
  logic         busy_next;
  logic [5:0]   step_next;

  logic         capture;
  logic         issue_valid;
  logic [1:0]   issue_index;
  logic         invert_valid;
  logic [1:0]   invert_index;
  logic         search_load;
  logic [1:0]   value_index;
  logic         emit_valid;
  logic [2:0]   emit_slot;
  logic         done;

  logic [127:0] syndromes;
  logic [1:0]   block_link;
  logic [1:0]   block_slot;

  logic [3:0][7:0] sigma1;
  logic [3:0][7:0] sigma2;
  logic [3:0][7:0] sigma1_inverse;
  logic [3:0]      clean;
  logic [3:0]      single;
  logic [3:0]      single_fits;
  logic [3:0]      found;
  logic [3:0][7:0] first_position;
  logic [3:0][7:0] second_position;
  logic [1:0]      root_index;
  logic [7:0]      root_value;
  logic [7:0]      first_value;
  logic [7:0]      second_value;

  logic [3:0]   two_roots;
  logic [3:0]   word_ok;
  logic         block_ok;
  logic [1:0]   emit_word;
  logic         emit_second;
  logic [7:0]   emit_position;
  logic         emit_entry;
  logic [2:0]   entry_count;

  // pick the next waiting link after the one served last
  always_comb begin
    pick = last_link;
    waiting = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_link + 2'(offset);
      if (!waiting && req_valid[candidate]) begin
        pick = candidate;
        waiting = 1'b1;
      end
    end
  end

  // sequence one block at a time
  // A link that drops its request between the grant and the capture is not
  // acknowledged, and the corrector goes back to idle.
  assign ready = !busy || step == STEP_DONE;
  assign start = ready && waiting;
  assign cancel = capture && !req_valid[grant_link];
  assign busy_next = start || (busy && step != STEP_DONE && !cancel);
  assign step_next = start ? 6'd0 : busy ? step + 6'd1 : step;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 6'd0;
      last_link <= 2'd3;
    end else begin
      busy <= busy_next;
      step <= step_next;
      if (capture && !cancel) begin
        last_link <= grant_link;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      grant_link <= pick;
    end
  end

  // decode the strobes of the next step
  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      issue_valid <= 1'b0;
      invert_valid <= 1'b0;
      search_load <= 1'b0;
      emit_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      capture <= start;
      issue_valid <= busy_next && step_next >= STEP_ISSUE && step_next < STEP_ISSUE + 6'd4;
      invert_valid <= busy_next && step_next >= STEP_INVERT && step_next < STEP_INVERT + 6'd4;
      search_load <= busy_next && step_next == STEP_SEARCH;
      emit_valid <= busy_next && step_next >= STEP_EMIT && step_next < STEP_EMIT + 6'd8;
      done <= busy_next && step_next == STEP_DONE;
    end
  end

  always_ff @(posedge clk) begin
    issue_index <= 2'(step_next - STEP_ISSUE);
    invert_index <= 2'(step_next - STEP_INVERT);
    value_index <= 2'((step_next - STEP_VALUE) >> 1);
    emit_slot <= 3'(step_next - STEP_EMIT);
  end

  // take the syndromes of the granted block
  always_ff @(posedge clk) begin
    if (rst) begin
      req_ack <= 4'b0000;
    end else begin
      for (int l = 0; l < 4; l++) begin
        req_ack[l] <= capture && !cancel && grant_link == 2'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      syndromes <= req_synd[128 * grant_link +: 128];
      block_link <= grant_link;
      block_slot <= req_slot[2 * grant_link +: 2];
    end
  end

  fec_corr_solve u_solve (
    .clk            (clk),
    .rst            (rst),
    .syndromes      (syndromes),
    .issue_valid    (issue_valid),
    .issue_index    (issue_index),
    .invert_valid   (invert_valid),
    .invert_index   (invert_index),
    .sigma1         (sigma1),
    .sigma2         (sigma2),
    .sigma1_inverse (sigma1_inverse),
    .clean          (clean),
    .single         (single),
    .single_fits    (single_fits)
  );

  fec_corr_search u_search (
    .clk             (clk),
    .rst             (rst),
    .load            (search_load),
    .sigma1          (sigma1),
    .sigma2          (sigma2),
    .value_index     (value_index),
    .found           (found),
    .first_position  (first_position),
    .second_position (second_position),
    .root_index      (root_index),
    .root_value      (root_value)
  );

  fec_corr_value u_value (
    .clk            (clk),
    .syndromes      (syndromes),
    .sigma1_inverse (sigma1_inverse),
    .root_index     (root_index),
    .root_value     (root_value),
    .first_value    (first_value),
    .second_value   (second_value)
  );

  // judge each codeword and the block
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      two_roots[j] <= found[j] && first_position[j] != second_position[j];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_ok[j] = clean[j] || (single[j] ? single_fits[j] : two_roots[j]);
    end
  end

  always_ff @(posedge clk) begin
    block_ok <= &word_ok;
  end

  // write the entries, two slots per codeword
  assign emit_word = emit_slot[2:1];
  assign emit_second = emit_slot[0];
  assign emit_position = emit_second ? second_position[emit_word] : first_position[emit_word];
  assign emit_entry = emit_valid && block_ok && (emit_second ? two_roots[emit_word] : found[emit_word]);

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_valid <= 1'b0;
    end else begin
      cw_valid <= emit_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      entry_count <= 3'd0;
    end else if (emit_entry) begin
      entry_count <= entry_count + 3'd1;
    end
    cw_index <= entry_count;
    cw_addr <= emit_position[7:2];
    cw_lane <= {emit_position[1:0], emit_word[1], !emit_word[0]};
    cw_value <= emit_second ? second_value : first_value;
  end

  // report the block after its entries
  always_ff @(posedge clk) begin
    if (rst) begin
      cd_valid <= 1'b0;
    end else begin
      cd_valid <= done;
    end
  end

  always_ff @(posedge clk) begin
    cd_unrep <= !block_ok;
  end

  assign cw_link = block_link;
  assign cw_slot = block_slot;
  assign cd_link = block_link;
  assign cd_slot = block_slot;

endmodule
