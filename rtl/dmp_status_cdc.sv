// Status crossing

module dmp_status_cdc #(
  parameter int WIDTH = 42
) (
  // Core side
  input  logic             clk,
  input  logic             core_rst,
  input  logic [WIDTH-1:0] snapshot,

  // APB side
  input  logic             pclk,
  input  logic             apb_rst,
  output logic [WIDTH-1:0] status
);

  logic             ack_seen;
  logic             request_q;
  logic             launch;
  logic [WIDTH-1:0] held_q;
  logic             request_seen;
  logic             ack_q;
  logic             capture;

  dmp_sync u_ack_sync (
    .clk (clk),
    .in  (ack_q),
    .out (ack_seen)
  );

  // Renew the snapshot whenever the handshake is idle. The reset forces the
  // request low while the APB side may still take the held data, so nothing
  // is loaded during it.
  assign launch = ~core_rst & ~request_q & ~ack_seen;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_q <= 1'b0;
    end else if (launch) begin
      request_q <= 1'b1;
    end else if (ack_seen) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      held_q <= snapshot;
    end
  end

  dmp_sync u_request_sync (
    .clk (pclk),
    .in  (request_q),
    .out (request_seen)
  );

  // Take the held data and acknowledge
  assign capture = request_seen & ~ack_q;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      ack_q <= 1'b0;
    end else if (capture) begin
      ack_q <= 1'b1;
    end else if (~request_seen) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      status <= '0;
    end else if (capture) begin
      status <= held_q;
    end
  end

endmodule
