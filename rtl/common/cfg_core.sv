// Core side of the configuration crossing
module cfg_core #(
  parameter bit LEVEL_CHAN = 1'b0,
  localparam int SET_WIDTH = LEVEL_CHAN ? 38 : 14,
  localparam int STATUS_WIDTH = LEVEL_CHAN ? 66 : 138,
  localparam int EVENT_WIDTH = LEVEL_CHAN ? 5 : 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [SET_WIDTH-1:0]    cfg_set,
  input  logic                    cfg_configured,
  input  logic                    cfg_req,
  output logic                    cfg_ack,
  output logic                    cfg_loaded,
  output logic [SET_WIDTH-1:0]    core_set,
  input  logic                    snapshot_req,
  output logic                    snapshot_ack,
  input  logic [STATUS_WIDTH-1:0] status,
  input  logic [EVENT_WIDTH-1:0]  events,
  output logic [STATUS_WIDTH-1:0] snapshot_status,
  output logic [EVENT_WIDTH-1:0]  snapshot_events
);

  // reset values, as in the ring node
  localparam logic [SET_WIDTH-1:0] SET_RESET = SET_WIDTH'(LEVEL_CHAN ? 38'h08_0600_0800 : 38'h1000);

  logic req_seen;
  logic load;
  logic snapshot_req_seen;
  logic snapshot_armed;
  logic snapshot_held;
  logic capture;
  logic [EVENT_WIDTH-1:0] sticky;

  // synchronise the ring's requests
  sync_2ff u_sync_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (req_seen)
  );

  sync_2ff u_sync_snapshot_req (
    .clk (clk),
    .d   (snapshot_req),
    .q   (snapshot_req_seen)
  );

  // take the set while the request is up
  assign load = req_seen && !cfg_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      cfg_ack <= req_seen;
      if (load) begin
        cfg_loaded <= 1'b1;
      end
    end
  end

  // copy a configured set, keep the reset values otherwise
  always_ff @(posedge clk) begin
    if (rst) begin
      core_set <= SET_RESET;
    end else if (load && cfg_configured) begin
      core_set <= cfg_set;
    end
  end

  // answer a snapshot request
  // A request already up when the core leaves reset is not answered, because the
  // ring may be sampling the old snapshot. It must fall and rise again first.
  assign capture = snapshot_req_seen && snapshot_armed && !snapshot_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_armed <= 1'b0;
      snapshot_held <= 1'b0;
      snapshot_ack <= 1'b0;
      sticky <= '0;
    end else begin
      if (!snapshot_req_seen) begin
        snapshot_armed <= 1'b1;
      end
      if (capture) begin
        snapshot_held <= 1'b1;
      end else if (!snapshot_req_seen) begin
        snapshot_held <= 1'b0;
      end
      snapshot_ack <= snapshot_held;
      if (capture) begin
        sticky <= '0;
      end else begin
        sticky <= sticky | events;
      end
    end
  end

  // hold the snapshot until the next request
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot_status <= status;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot_events <= sticky | events;
    end
  end

endmodule
