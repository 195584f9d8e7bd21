// Reset synchronizer

module dmp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst,
  output logic logic_rst
);

  logic synced_n;

  dmp_sync u_sync (
    .clk (clk),
    .in  (rst_n),
    .out (synced_n)
  );

  // Assert the port gate first and the logic reset one edge later
  always_ff @(posedge clk) begin
    port_rst <= ~synced_n;
    logic_rst <= port_rst;
  end

endmodule
