// Reset synchronizer

module dmp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic port_rst,
  output logic logic_rst
);

  logic synced_n;
  logic reset_n;

  dmp_sync u_sync (
    .clk (clk),
    .in  (rst_n),
    .out (synced_n)
  );

  // Bypass the synchronizer in test mode so the pin controls the reset
  assign reset_n = scan_mode ? rst_n : synced_n;

  // Assert the port gate first and the logic reset one edge later
  always_ff @(posedge clk) begin
    port_rst <= ~reset_n;
    logic_rst <= port_rst;
  end

endmodule
