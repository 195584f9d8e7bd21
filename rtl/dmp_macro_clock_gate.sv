// Macro clock gate

module dmp_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate drives one macro clock pin alone, so it takes a cell strong
  // enough to meet the macro views' transition limit
  ICGx4DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
