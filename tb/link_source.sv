// Input link source
`timescale 1ns / 1ps
module link_source
  import frl_tb_pkg::*;
(
  input  logic        clk,
  input  logic [1:0]  link,
  output logic [71:0] data,
  output logic        valid
);

  localparam int MAX_GROUPS = 65536;
  localparam int MAX_ERRORS = 8192;
  localparam int MAX_SUPERBLOCKS = MAX_GROUPS / SUPERBLOCK_GROUPS;

  // payload groups and injected errors
  logic [64:0] traffic [0:MAX_GROUPS-1];
  logic [48:0] errors [0:MAX_ERRORS-1];
  int group_count = 0;
  int error_total = 0;
  int superblock_total = 0;

  // words of the superblock being sent
  logic [71:0] words [0:510];
  logic [15:0] characters [0:SUPERBLOCK_CHARACTERS-1];

  // send state
  bit running = 0;
  int superblock = 0;
  int word_index = 0;
  int slot = 0;
  int last_superblock = -1;
  int corrupt_superblock = -1;
  int unplug_superblock = -1;
  int superblock_period = 0;
  int cycle_group = 3;
  bit flag_blocks = 0;
  longint last_start_time = 0;
  int last_start_superblock = -1;
  bit finished = 0;

  // arrival times of start words and block ends
  longint start_time [0:MAX_SUPERBLOCKS];
  longint block0_end_time [0:MAX_SUPERBLOCKS];
  longint block3_end_time [0:MAX_SUPERBLOCKS];

  // read the files of one profile
  task automatic load(input string profile, input int file_link);
    string name;
    int handle;
    for (int i = 0; i < MAX_GROUPS; i++) traffic[i] = {1'b1, 64'd0};
    for (int i = 0; i < MAX_ERRORS; i++) errors[i] = {1'b1, 48'd0};
    name = $sformatf("tests/cases/traffic_%s_l%0d.hex", profile, file_link);
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("link %0d: cannot read %s", link, name));
      return;
    end
    $fclose(handle);
    $readmemh(name, traffic);
    group_count = 0;
    while (group_count < MAX_GROUPS && !traffic[group_count][64]) group_count++;
    superblock_total = group_count / SUPERBLOCK_GROUPS;
    if (superblock_total * SUPERBLOCK_GROUPS != group_count)
      fail($sformatf("link %0d: %s holds %0d groups, not whole superblocks", link, name, group_count));
    name = $sformatf("tests/cases/errors_%s_l%0d.hex", profile, file_link);
    handle = $fopen(name, "r");
    error_total = 0;
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(name, errors);
      while (error_total < MAX_ERRORS && !errors[error_total][48]) error_total++;
    end
    last_superblock = superblock_total - 1;
    $display("link %0d: profile %s, %0d superblocks, %0d injected errors", link, profile,
             superblock_total, error_total);
  endtask

  // add an error of the bench's own
  function automatic void add_error(input int sb, input int block, input int position,
                                    input logic [15:0] mask);
    if (error_total >= MAX_ERRORS) begin
      fail("too many injected errors");
      return;
    end
    errors[error_total] = {1'b0, 12'(sb), 4'(block), 16'(position), mask};
    error_total++;
  endfunction

  // code one superblock as 511 link words
  function automatic void encode(input int sb);
    logic [31:0] parity [0:3];
    logic [15:0] character;
    logic [31:0] step;
    logic [15:0] state [0:3];
    int codeword;
    int symbol;
    int source;

    // repeat the profile past its last superblock
    source = sb % superblock_total;

    // deal payload groups into blocks and add parity
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 4; j++) parity[j] = 32'd0;
      for (int p = 0; p < BLOCK_PAYLOAD; p++) begin
        int payload_index;
        logic [63:0] group;
        payload_index = BLOCK_PAYLOAD * b + p;
        group = traffic[source * SUPERBLOCK_GROUPS + payload_index / 4][63:0];
        character = group[16 * (payload_index % 4) +: 16];
        characters[BLOCK_CHARACTERS * b + p] = character;
        codeword = 2 * (p % 2);
        parity[codeword] = rs_encode_step(parity[codeword], character[15:8]);
        parity[codeword + 1] = rs_encode_step(parity[codeword + 1], character[7:0]);
      end
      for (int byte_index = 4 * 251; byte_index < 1020; byte_index++) begin
        int p;
        codeword = byte_index % 4;
        symbol = byte_index / 4;
        p = byte_index / 2;
        character = characters[BLOCK_CHARACTERS * b + p];
        if (byte_index % 2 == 0)
          character[15:8] = parity[codeword][8 * (254 - symbol) +: 8];
        else
          character[7:0] = parity[codeword][8 * (254 - symbol) +: 8];
        characters[BLOCK_CHARACTERS * b + p] = character;
      end
    end

    // apply injected errors before scrambling
    for (int e = 0; e < error_total; e++) begin
      if (int'(errors[e][47:36]) == source) begin
        int index;
        index = BLOCK_CHARACTERS * int'(errors[e][35:32]) + int'(errors[e][31:16]);
        if (index < SUPERBLOCK_CHARACTERS) characters[index] = characters[index] ^ errors[e][15:0];
        else fail($sformatf("link %0d: error record %0d out of range", link, e));
      end
    end

    // flag every block with one error in each codeword of its first two characters
    if (flag_blocks)
      for (int b = 0; b < 4; b++) begin
        characters[BLOCK_CHARACTERS * b] ^= 16'h0101;
        characters[BLOCK_CHARACTERS * b + 1] ^= 16'h0101;
      end

    // scramble and code onto four lanes
    for (int k = 0; k < 4; k++) begin
      words[0][18 * k +: 18] = {2'b10, START_CHARACTER};
      state[k] = lane_seed(k);
    end
    for (int w = 0; w < 510; w++) begin
      for (int k = 0; k < 4; k++) begin
        step = scramble(state[k], characters[4 * w + k]);
        state[k] = step[31:16];
        words[w + 1][18 * k +: 18] = {2'b01, step[15:0]};
      end
    end
  endfunction

  // compare the encoder with the model's coded superblocks
  task automatic check_golden();
    logic [72:0] golden [0:1023];
    string name;
    int handle;
    int mismatches;
    load("golden", link);
    name = $sformatf("tests/cases/golden_l%0d.hex", link);
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("link %0d: cannot read %s", link, name));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 1024; i++) golden[i] = {1'b1, 72'd0};
    $readmemh(name, golden);
    if (golden[1021][72] || !golden[1022][72]) fail($sformatf("link %0d: %s is not 1022 words", link, name));
    mismatches = 0;
    for (int sb = 0; sb < 2; sb++) begin
      encode(sb);
      for (int w = 0; w < 511; w++) begin
        if (words[w] !== golden[511 * sb + w][71:0]) begin
          if (mismatches < 4)
            fail($sformatf("link %0d: golden word %0d is %018h, encoder gives %018h", link,
                           511 * sb + w, golden[511 * sb + w][71:0], words[w]));
          mismatches++;
        end
      end
    end
    if (mismatches == 0) $display("link %0d: encoder matches golden_l%0d.hex", link, link);
  endtask

  // start sending superblock 0 after a delay of some cycles
  task automatic start(input int delay);
    repeat (delay) @(posedge clk);
    superblock = 0;
    word_index = 0;
    slot = 0;
    finished = 0;
    running = 1;
  endtask

  function automatic logic [71:0] garbage_word();
    return {$urandom, $urandom, 8'($urandom)} & {4{2'b00, 16'hFFFF}};
  endfunction

  // send a word in every cycle but the last of each cycle group
  // The default group of three gives the link rate, two words every three cycles.
  initial begin
    data = 72'd0;
    valid = 1'b0;
  end

  always @(posedge clk) begin
    logic [71:0] word;
    valid <= 1'b0;
    if (running) begin
      if (slot != cycle_group - 1 && !(word_index == 0 && superblock > 0
                         && frl_tb_pkg::cycle - last_start_time < longint'(superblock_period))) begin
        if (word_index == 0) begin
          if (superblock > last_superblock) begin
            running = 0;
            finished = 1;
          end else begin
            encode(superblock);
            if (superblock <= MAX_SUPERBLOCKS) start_time[superblock] = frl_tb_pkg::cycle;
            last_start_time = frl_tb_pkg::cycle;
            last_start_superblock = superblock;
          end
        end
        if (running) begin
          word = words[word_index];
          if (word_index == 0 && superblock == corrupt_superblock)
            word = {4{2'b01, 16'h5A5A}};
          if (unplug_superblock >= 0 && superblock >= unplug_superblock)
            word = garbage_word();
          if (superblock <= MAX_SUPERBLOCKS) begin
            if (word_index == 128) block0_end_time[superblock] = frl_tb_pkg::cycle;
            if (word_index == 510) block3_end_time[superblock] = frl_tb_pkg::cycle;
          end
          data <= word;
          valid <= 1'b1;
          word_index++;
          if (word_index == 511) begin
            word_index = 0;
            superblock++;
          end
        end
      end
      slot = (slot + 1) % cycle_group;
    end
  end

endmodule
