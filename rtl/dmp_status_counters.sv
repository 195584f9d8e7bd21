// Status counters

module dmp_status_counters (
  input  logic        clk,
  input  logic        rst,

  // Events, one edge after they happen
  input  logic        frame_event,
  input  logic        missed_event,
  input  logic [1:0]  discard_events,
  input  logic [1:0]  sof_error_events,

  output logic [15:0] frames,
  output logic [7:0]  missed,
  output logic [7:0]  discarded,
  output logic [7:0]  sof_errors
);

  logic [8:0] discarded_sum;
  logic [8:0] sof_errors_sum;

  // Saturate the error counts at 255
  assign discarded_sum = {1'b0, discarded} + {7'd0, discard_events};
  assign sof_errors_sum = {1'b0, sof_errors} + {7'd0, sof_error_events};

  always_ff @(posedge clk) begin
    if (rst) begin
      frames <= '0;
      missed <= '0;
      discarded <= '0;
      sof_errors <= '0;
    end else begin
      if (frame_event) begin
        frames <= frames + 16'd1;
      end
      if (missed_event & ~&missed) begin
        missed <= missed + 8'd1;
      end
      discarded <= discarded_sum[8] ? 8'hFF : discarded_sum[7:0];
      sof_errors <= sof_errors_sum[8] ? 8'hFF : sof_errors_sum[7:0];
    end
  end

endmodule
