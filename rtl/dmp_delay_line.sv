// Valid and data delay line

module dmp_delay_line #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES-1:0] valid_q;
  logic [WIDTH-1:0]  data_q [STAGES];

  // Shift the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  // Shift the data, which needs no reset
  always_ff @(posedge clk) begin
    data_q[0] <= in_data;
    for (int stage = 1; stage < STAGES; stage++) begin
      data_q[stage] <= data_q[stage-1];
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_data = data_q[STAGES-1];

endmodule
