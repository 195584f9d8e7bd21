// Two-flop synchronizer

module dmp_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic first_stage;

  // Flops without reset, so a reset never shortens the settling time
  always_ff @(posedge clk) begin
    first_stage <= in;
    out <= first_stage;
  end

endmodule
