// Status counters

module dmp_status_counters (
  input  logic        clk,
  input  logic        rst,

  // Events, one edge after they happen
  input  logic        frame_event,
  input  logic        missed_event,
  input  logic [1:0]  discard_events,
  input  logic [1:0]  sof_error_events,
  input  logic [7:0]  store_events,

  output logic [15:0] frames,
  output logic [7:0]  missed,
  output logic [7:0]  discarded,
  output logic [7:0]  sof_errors,
  output logic [31:0] store_errors
);

  logic [8:0] discarded_sum;
  logic [8:0] sof_errors_sum;
  logic [8:0] store_errors_sum [4];

  // Saturate the error counts at 255
  assign discarded_sum = {1'b0, discarded} + {7'd0, discard_events};
  assign sof_errors_sum = {1'b0, sof_errors} + {7'd0, sof_error_events};

  for (genvar lane = 0; lane < 4; lane++) begin : g_store_sum
    assign store_errors_sum[lane] = {1'b0, store_errors[8*lane +: 8]}
                                  + 9'(store_events[2*lane]) + 9'(store_events[2*lane+1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frames <= '0;
      missed <= '0;
      discarded <= '0;
      sof_errors <= '0;
      store_errors <= '0;
    end else begin
      if (frame_event) begin
        frames <= frames + 16'd1;
      end
      if (missed_event & ~&missed) begin
        missed <= missed + 8'd1;
      end
      discarded <= discarded_sum[8] ? 8'hFF : discarded_sum[7:0];
      sof_errors <= sof_errors_sum[8] ? 8'hFF : sof_errors_sum[7:0];
      for (int lane = 0; lane < 4; lane++) begin
        store_errors[8*lane +: 8] <= store_errors_sum[lane][8] ? 8'hFF : store_errors_sum[lane][7:0];
      end
    end
  end

endmodule
