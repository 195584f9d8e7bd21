// Configuration crossing

module dmp_cfg_cdc (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        commit,
  input  logic [31:0] nscale,
  input  logic [31:0] prior,
  input  logic        erase,
  input  logic        invert,
  input  logic        invert_write,
  output logic        busy,
  output logic        invert_taken,

  // Core side
  input  logic        clk,
  input  logic        core_request,
  input  logic        cfg_ack,
  output logic        cfg_request,
  output logic [65:0] cfg_data
);

  logic ack_seen;
  logic core_request_seen;
  logic core_request_seen_q;
  logic core_request_rise;
  logic pending_q;
  logic request_q;
  logic idle;
  logic launch;
  logic commit_q;
  logic invert_sent_q;

  // Synchronize the acknowledge and the core's own request
  dmp_sync u_ack_sync (
    .clk (pclk),
    .in  (cfg_ack),
    .out (ack_seen)
  );

  dmp_sync u_core_request_sync (
    .clk (pclk),
    .in  (core_request),
    .out (core_request_seen)
  );

  // Catch every new core request, so one is seen again after an APB reset
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      core_request_seen_q <= 1'b0;
    end else begin
      core_request_seen_q <= core_request_seen;
    end
  end

  assign core_request_rise = core_request_seen & ~core_request_seen_q;

  // Hold a commit until the handshake is idle
  assign idle = ~request_q & ~ack_seen;
  assign launch = pending_q & idle & ~apb_rst;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      pending_q <= 1'b0;
    end else if (commit | core_request_rise) begin
      pending_q <= 1'b1;
    end else if (launch) begin
      pending_q <= 1'b0;
    end
  end

  // Four-phase request
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      request_q <= 1'b0;
    end else if (launch) begin
      request_q <= 1'b1;
    end else if (ack_seen) begin
      request_q <= 1'b0;
    end
  end

  // Send a self-test request only with a commit, never with a transfer that the core asked for
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      commit_q <= 1'b0;
    end else if (commit) begin
      commit_q <= 1'b1;
    end else if (launch) begin
      commit_q <= 1'b0;
    end
  end

  // Load the held data only while both sides are idle
  always_ff @(posedge pclk) begin
    if (launch) begin
      cfg_data <= {invert & commit_q, erase, prior, nscale};
    end
  end

  // Report a self-test request as taken once the core acknowledges its
  // transfer. A write of STORE_CTRL after the launch, or at its edge, is a
  // request of its own and stays.
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      invert_sent_q <= 1'b0;
    end else if (launch) begin
      invert_sent_q <= invert & commit_q & ~invert_write;
    end else if (invert_write | invert_taken) begin
      invert_sent_q <= 1'b0;
    end
  end

  assign invert_taken = invert_sent_q & request_q & ack_seen;

  assign busy = pending_q | request_q | ack_seen;

  // Synchronize the request into the core
  dmp_sync u_request_sync (
    .clk (clk),
    .in  (request_q),
    .out (cfg_request)
  );

endmodule
