// Configuration ring node
module cfg_node #(
  parameter bit LEVEL_CHAN = 1'b0,
  localparam int SET_WIDTH = LEVEL_CHAN ? 38 : 14,
  localparam int STATUS_WIDTH = LEVEL_CHAN ? 66 : 138,
  localparam int EVENT_WIDTH = LEVEL_CHAN ? 5 : 16
) (
  input  logic                    ring_clk,
  input  logic                    rst,
  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_valid,
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_valid,
  output logic [SET_WIDTH-1:0]    cfg_set,
  output logic                    cfg_configured,
  output logic                    cfg_req,
  input  logic                    cfg_ack,
  input  logic                    cfg_loaded,
  output logic                    snapshot_req,
  input  logic                    snapshot_ack,
  input  logic [STATUS_WIDTH-1:0] snapshot_status,
  input  logic [EVENT_WIDTH-1:0]  snapshot_events
);

  // register map of the level
  localparam logic [SET_WIDTH-1:0] SET_RESET = SET_WIDTH'(LEVEL_CHAN ? 38'h08_0600_0800 : 38'h1000);
  localparam logic [31:0] ID_VALUE = LEVEL_CHAN ? 32'h4652_4C01 : 32'h4652_4C00;
  localparam logic [31:0] LEGAL_PAIRS = 32'hECC8_EEFF;
  localparam logic [7:0] ADDR_EVENTS = 8'h11;
  localparam logic [7:0] ADDR_ID = 8'h1F;

  // frame codes
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;
  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_RESET = 3'd1;
  localparam logic [2:0] STATUS_ILLEGAL = 3'd2;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd3;

  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_DECODE,
    CMD_WAIT_WRITE,
    CMD_WAIT_SNAPSHOT,
    CMD_SEND
  } cmd_state_t;

  typedef enum logic [1:0] {
    CROSS_IDLE,
    CROSS_SETUP,
    CROSS_REQUEST,
    CROSS_RELEASE
  } cross_state_t;

  typedef enum logic [1:0] {
    SNAPSHOT_IDLE,
    SNAPSHOT_REQUEST,
    SNAPSHOT_RELEASE
  } snapshot_state_t;

  logic listening;
  logic in_valid;
  logic in_last_valid;
  logic first_byte;
  logic take_first;
  logic take_mode;
  logic frame_take;
  logic forward;
  logic [7:0] forward_data;
  logic frame_end;
  logic rx_keep;
  logic [2:0] rx_count;

  cmd_state_t cmd_state;
  logic [1:0] cmd_op;
  logic [7:0] cmd_addr;
  logic [31:0] cmd_data;
  logic cmd_start;

  logic core_ready;
  logic ack_seen;
  logic snapshot_ack_seen;

  cross_state_t cross_state;
  logic cross_idle;
  logic cross_done;
  logic commit;

  snapshot_state_t snapshot_state;
  logic snapshot_start;
  logic snapshot_taken;
  logic snapshot_abort;

  logic [EVENT_WIDTH-1:0] events;
  logic events_clear;
  logic [SET_WIDTH-1:0] write_set;
  logic [31:0] set_word;
  logic [31:0] snapshot_word;
  logic is_core;
  logic is_status;
  logic is_events;
  logic is_id;
  logic unused_data;
  logic [2:0] format;
  logic legal;

  logic respond;
  logic [2:0] respond_status;
  logic [31:0] respond_data;
  logic [2:0] tx_status;
  logic [31:0] tx_data;
  logic tx_busy;
  logic tx_start;
  logic tx_emit;
  logic [2:0] tx_count;
  logic [7:0] tx_byte;

  // synchronise the core's handshake and ready flags
  sync_2ff u_sync_ack (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (ack_seen)
  );

  sync_2ff u_sync_loaded (
    .clk (ring_clk),
    .d   (cfg_loaded),
    .q   (core_ready)
  );

  sync_2ff u_sync_snapshot_ack (
    .clk (ring_clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_seen)
  );

  // qualify the input
  // After a reset or a response the input is ignored until valid has been low,
  // so a frame already running is never taken up in its middle.
  assign in_valid = ring_in_valid & listening;
  assign first_byte = in_valid & ~in_last_valid;
  assign take_first = (ring_in_data[7:6] == OP_WRITE || ring_in_data[7:6] == OP_READ) && ring_in_data[2:0] == 3'd0;
  assign frame_take = first_byte ? take_first : take_mode;
  assign forward = in_valid & ~frame_take;
  assign frame_end = in_last_valid & ~in_valid & take_mode;
  assign cmd_start = frame_end & rx_keep & (rx_count == 3'd6);

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      listening <= 1'b0;
    end else if (tx_start || tx_busy) begin
      listening <= 1'b0;
    end else if (!ring_in_valid) begin
      listening <= 1'b1;
    end
  end

  // track frames
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      in_last_valid <= 1'b0;
      take_mode <= 1'b0;
      rx_keep <= 1'b0;
      rx_count <= 3'd0;
    end else begin
      in_last_valid <= in_valid;
      if (first_byte) begin
        take_mode <= take_first;
        rx_keep <= take_first && cmd_state == CMD_IDLE;
        rx_count <= 3'd1;
      end else if (!in_valid) begin
        take_mode <= 1'b0;
      end else if (rx_count != 3'd7) begin
        rx_count <= rx_count + 3'd1;
      end
    end
  end

  // capture the command bytes
  always_ff @(posedge ring_clk) begin
    if (in_valid && frame_take && (first_byte ? cmd_state == CMD_IDLE : rx_keep)) begin
      case (first_byte ? 3'd0 : rx_count)
        3'd0: cmd_op <= ring_in_data[7:6];
        3'd1: cmd_addr <= ring_in_data;
        3'd2: cmd_data[7:0] <= ring_in_data;
        3'd3: cmd_data[15:8] <= ring_in_data;
        3'd4: cmd_data[23:16] <= ring_in_data;
        3'd5: cmd_data[31:24] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // decrement the hop count of a passing command
  always_comb begin
    forward_data = ring_in_data;
    if (first_byte && (ring_in_data[7:6] == OP_WRITE || ring_in_data[7:6] == OP_READ)) begin
      forward_data[2:0] = ring_in_data[2:0] - 3'd1;
    end
  end

  // decode the address
  assign is_events = cmd_addr == ADDR_EVENTS;
  assign is_id = cmd_addr == ADDR_ID;

  // map the registers of a channel node
  if (LEVEL_CHAN) begin : g_chan_map
    always_comb begin
      is_core = cmd_addr[7:2] == 6'd0;
      write_set = cfg_set;
      set_word = 32'd0;
      case (cmd_addr[1:0])
        2'd0: begin
          write_set[6:0] = cmd_data[6:0];
          set_word[6:0] = cfg_set[6:0];
        end
        2'd1: begin
          write_set[16:7] = cmd_data[9:0];
          write_set[26:17] = cmd_data[25:16];
          set_word[9:0] = cfg_set[16:7];
          set_word[25:16] = cfg_set[26:17];
        end
        2'd2: begin
          write_set[36:27] = cmd_data[9:0];
          set_word[9:0] = cfg_set[36:27];
        end
        default: begin
          write_set[37] = cmd_data[0];
          set_word[0] = cfg_set[37];
        end
      endcase
    end

    always_comb begin
      is_status = 1'b1;
      snapshot_word = 32'd0;
      case (cmd_addr)
        8'h10: begin
          snapshot_word[10:0] = snapshot_status[10:0];
          snapshot_word[16] = snapshot_status[11];
        end
        8'h12: begin
          snapshot_word[1:0] = snapshot_status[13:12];
          snapshot_word[7:4] = snapshot_status[17:14];
        end
        8'h13: snapshot_word[15:0] = snapshot_status[33:18];
        8'h14: snapshot_word = snapshot_status[65:34];
        default: is_status = 1'b0;
      endcase
    end

    // Reserved data bits are ignored, and this sink only marks them as read.
    assign unused_data = ^{cmd_data[31:26], cmd_data[15:10]};

  // map the registers of the top node
  end else begin : g_top_map
    always_comb begin
      is_core = cmd_addr[7:2] == 6'd0 && cmd_addr[1:0] != 2'd3;
      write_set = cfg_set;
      set_word = 32'd0;
      case (cmd_addr[1:0])
        2'd0: begin
          for (int c = 0; c < 4; c++) begin
            write_set[3 * c +: 3] = cmd_data[4 * c +: 3];
            set_word[4 * c +: 3] = cfg_set[3 * c +: 3];
          end
        end
        2'd1: begin
          write_set[12] = cmd_data[0];
          set_word[0] = cfg_set[12];
        end
        default: begin
          write_set[13] = cmd_data[0];
          set_word[0] = cfg_set[13];
        end
      endcase
    end

    always_comb begin
      is_status = 1'b1;
      snapshot_word = 32'd0;
      case (cmd_addr)
        8'h10: snapshot_word[3:0] = snapshot_status[3:0];
        8'h12: begin
          snapshot_word[1:0] = snapshot_status[5:4];
          snapshot_word[7:4] = snapshot_status[9:6];
        end
        8'h14: snapshot_word = snapshot_status[41:10];
        8'h15: snapshot_word = snapshot_status[73:42];
        8'h16: snapshot_word = snapshot_status[105:74];
        8'h17: snapshot_word = snapshot_status[137:106];
        default: is_status = 1'b0;
      endcase
    end

    // Reserved data bits are ignored, and this sink only marks them as read.
    assign unused_data = ^cmd_data[31:16];
  end

  // check the format and rate pair
  assign format = cmd_data[6:4];
  assign legal = !LEVEL_CHAN || cmd_addr[1:0] != 2'd0 || (!format[2] && LEGAL_PAIRS[{format[1:0], cmd_data[3:1]}]);

  // execute the command
  always_comb begin
    respond = 1'b0;
    respond_status = STATUS_DONE;
    respond_data = 32'd0;
    commit = 1'b0;
    snapshot_start = 1'b0;
    snapshot_taken = 1'b0;
    snapshot_abort = 1'b0;
    events_clear = 1'b0;
    case (cmd_state)
      CMD_DECODE: begin
        if (cmd_op == OP_WRITE && is_core) begin
          if (!core_ready) begin
            respond = 1'b1;
            respond_status = STATUS_RESET;
            respond_data = set_word;
          end else if (!legal) begin
            respond = 1'b1;
            respond_status = STATUS_ILLEGAL;
            respond_data = set_word;
          end else if (cross_idle) begin
            commit = 1'b1;
          end
        end else if (cmd_op == OP_WRITE && is_events) begin
          events_clear = 1'b1;
          respond = 1'b1;
          respond_data[EVENT_WIDTH-1:0] = events & ~cmd_data[EVENT_WIDTH-1:0];
        end else if (cmd_op == OP_READ && is_core) begin
          respond = 1'b1;
          respond_data = set_word;
        end else if (cmd_op == OP_READ && is_events) begin
          // Fetch the core's latest events first, unless the core is in reset.
          if (!core_ready) begin
            respond = 1'b1;
            respond_data[EVENT_WIDTH-1:0] = events;
          end else if (snapshot_state == SNAPSHOT_IDLE) begin
            snapshot_start = 1'b1;
          end
        end else if (cmd_op == OP_READ && is_id) begin
          respond = 1'b1;
          respond_data = ID_VALUE;
        end else if (cmd_op == OP_READ && is_status) begin
          if (!core_ready) begin
            respond = 1'b1;
            respond_status = STATUS_RESET;
          end else if (snapshot_state == SNAPSHOT_IDLE) begin
            snapshot_start = 1'b1;
          end
        end else begin
          respond = 1'b1;
          respond_status = STATUS_NO_REGISTER;
        end
      end
      CMD_WAIT_WRITE: begin
        // A core reset during the handshake leaves the request up, and the core
        // loads the new set as it leaves reset, so the write is answered as done.
        if (cross_done || !core_ready) begin
          respond = 1'b1;
          respond_data = set_word;
        end
      end
      CMD_WAIT_SNAPSHOT: begin
        if (snapshot_ack_seen) begin
          snapshot_taken = 1'b1;
          respond = 1'b1;
          if (is_events) begin
            respond_data[EVENT_WIDTH-1:0] = events | snapshot_events;
          end else begin
            respond_data = snapshot_word;
          end
        end else if (!core_ready) begin
          snapshot_abort = 1'b1;
          respond = 1'b1;
          if (is_events) begin
            respond_data[EVENT_WIDTH-1:0] = events;
          end else begin
            respond_status = STATUS_RESET;
          end
        end
      end
      default: ;
    endcase
  end

  // step the command state
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cmd_state <= CMD_IDLE;
    end else begin
      case (cmd_state)
        CMD_IDLE: begin
          if (cmd_start) begin
            cmd_state <= CMD_DECODE;
          end
        end
        CMD_DECODE: begin
          if (respond) begin
            cmd_state <= CMD_SEND;
          end else if (commit) begin
            cmd_state <= CMD_WAIT_WRITE;
          end else if (snapshot_start) begin
            cmd_state <= CMD_WAIT_SNAPSHOT;
          end
        end
        CMD_WAIT_WRITE, CMD_WAIT_SNAPSHOT: begin
          if (respond) begin
            cmd_state <= CMD_SEND;
          end
        end
        CMD_SEND: begin
          if (tx_busy && tx_count == 3'd5) begin
            cmd_state <= CMD_IDLE;
          end
        end
        default: cmd_state <= CMD_IDLE;
      endcase
    end
  end

  // hold the response
  always_ff @(posedge ring_clk) begin
    if (respond) begin
      tx_status <= respond_status;
      tx_data <= respond_data;
    end
  end

  // keep the register set
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cfg_set <= SET_RESET;
    end else if (commit) begin
      cfg_set <= write_set;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cfg_configured <= 1'b0;
    end else if (commit) begin
      cfg_configured <= 1'b1;
    end
  end

  // hand the set to the core
  // The request rises one cycle after the set changes and is held, with the set,
  // until the acknowledge is seen. A core that is not ready is sent the set as it stands.
  assign cross_idle = cross_state == CROSS_IDLE;
  assign cross_done = cross_state == CROSS_RELEASE && !ack_seen;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cross_state <= CROSS_IDLE;
      cfg_req <= 1'b0;
    end else begin
      case (cross_state)
        CROSS_IDLE: begin
          if (commit || !core_ready) begin
            cross_state <= CROSS_SETUP;
          end
        end
        CROSS_SETUP: begin
          cfg_req <= 1'b1;
          cross_state <= CROSS_REQUEST;
        end
        CROSS_REQUEST: begin
          if (ack_seen) begin
            cfg_req <= 1'b0;
            cross_state <= CROSS_RELEASE;
          end
        end
        CROSS_RELEASE: begin
          if (!ack_seen) begin
            cross_state <= CROSS_IDLE;
          end
        end
        default: cross_state <= CROSS_IDLE;
      endcase
    end
  end

  // request a status snapshot
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      snapshot_state <= SNAPSHOT_IDLE;
      snapshot_req <= 1'b0;
    end else begin
      case (snapshot_state)
        SNAPSHOT_IDLE: begin
          if (snapshot_start) begin
            snapshot_req <= 1'b1;
            snapshot_state <= SNAPSHOT_REQUEST;
          end
        end
        SNAPSHOT_REQUEST: begin
          if (snapshot_taken || snapshot_abort) begin
            snapshot_req <= 1'b0;
            snapshot_state <= SNAPSHOT_RELEASE;
          end
        end
        SNAPSHOT_RELEASE: begin
          if (!snapshot_ack_seen) begin
            snapshot_state <= SNAPSHOT_IDLE;
          end
        end
        default: snapshot_state <= SNAPSHOT_IDLE;
      endcase
    end
  end

  // collect events, clear by writing ones
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      events <= '0;
    end else if (snapshot_taken) begin
      events <= events | snapshot_events;
    end else if (events_clear) begin
      events <= events & ~cmd_data[EVENT_WIDTH-1:0];
    end
  end

  // send the response when the output is free
  assign tx_start = cmd_state == CMD_SEND && !tx_busy && !ring_out_valid && !forward;
  assign tx_emit = tx_start || tx_busy;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      tx_busy <= 1'b0;
      tx_count <= 3'd0;
    end else if (tx_start) begin
      tx_busy <= 1'b1;
      tx_count <= 3'd1;
    end else if (tx_busy) begin
      tx_count <= tx_count + 3'd1;
      if (tx_count == 3'd5) begin
        tx_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    case (tx_busy ? tx_count : 3'd0)
      3'd0: tx_byte = {OP_RESPONSE, tx_status, 3'b000};
      3'd1: tx_byte = cmd_addr;
      3'd2: tx_byte = tx_data[7:0];
      3'd3: tx_byte = tx_data[15:8];
      3'd4: tx_byte = tx_data[23:16];
      default: tx_byte = tx_data[31:24];
    endcase
  end

  // drive the output
  // Reset the data byte with its valid bit, so that the ring's output is
  // known from the first ring cycle after a reset and not only once idle
  // bytes have passed every node.
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= tx_emit || forward;
      ring_out_data <= tx_emit ? tx_byte : forward_data;
    end
  end

endmodule
