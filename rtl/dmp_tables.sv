// Table sets

module dmp_tables (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // Configuration handshake
  input  logic        cfg_request,
  input  logic [65:0] cfg_data,
  output logic        cfg_ack,
  output logic        core_request,

  // Sequencer
  input  logic        slot_start,
  input  logic [1:0]  set_in_use,
  input  logic        issue_valid,
  input  logic        issue_pass,
  input  logic        issue_first,
  input  logic        issue_set,
  output logic        current_set,
  output logic        start_set,
  output logic        configured,

  // Table values to the lanes
  output logic [31:0] scale0,
  output logic [31:0] scale1,
  output logic [31:0] prior0,
  output logic [31:0] prior1,
  output logic [1:0]  store0,
  output logic [1:0]  store1
);

  logic       switch_q;
  logic       fresh_q;
  logic       target;
  logic       free;
  logic       take;
  logic [1:0] load;
  logic [1:0] gated_clk;
  logic [2:0] recent_q [2];
  logic [1:0] erase_q;
  logic [1:0] invert_q;

  // Load the set that is not current once nothing uses it
  assign target = ~current_set;
  assign free = ~set_in_use[target] & (recent_q[target] == 3'd0);
  assign take = cfg_request & ~cfg_ack & free;
  assign load[0] = take & ~target;
  assign load[1] = take & target;

  // Count down eight edges after the last issue of each set
  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (rst) begin
        recent_q[set] <= '0;
      end else if (issue_valid & (issue_set == set[0])) begin
        recent_q[set] <= 3'd7;
      end else if (recent_q[set] != 3'd0) begin
        recent_q[set] <= recent_q[set] - 3'd1;
      end
    end
  end

  // Acknowledge a load, release when the request falls
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else if (take) begin
      cfg_ack <= 1'b1;
    end else if (~cfg_request) begin
      cfg_ack <= 1'b0;
    end
  end

  // Count as configured only a transfer launched after the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_q <= 1'b0;
      configured <= 1'b0;
      core_request <= 1'b0;
    end else begin
      if (~cfg_request) begin
        fresh_q <= 1'b1;
      end
      if (take & fresh_q) begin
        configured <= 1'b1;
      end
      core_request <= ~configured;
    end
  end

  // Switch to a newly loaded set at a first-pass start. A set loaded at the
  // start edge itself waits for the next start, because its values must be
  // stable one edge before the first issue that uses them.
  always_ff @(posedge clk) begin
    if (rst) begin
      current_set <= 1'b0;
      switch_q <= 1'b0;
    end else begin
      if (slot_start & switch_q & ~take) begin
        current_set <= ~current_set;
      end
      if (take) begin
        switch_q <= 1'b1;
      end else if (slot_start) begin
        switch_q <= 1'b0;
      end
    end
  end

  assign start_set = current_set ^ (switch_q & ~take);

  // Set registers on gated clocks
  dmp_clock_gate u_set0_gate (
    .clk         (clk),
    .enable      (load[0]),
    .test_enable (test_enable),
    .gated_clk   (gated_clk[0])
  );

  dmp_clock_gate u_set1_gate (
    .clk         (clk),
    .enable      (load[1]),
    .test_enable (test_enable),
    .gated_clk   (gated_clk[1])
  );

  always_ff @(posedge gated_clk[0]) begin
    scale0 <= cfg_data[31:0];
    prior0 <= cfg_data[63:32];
    erase_q[0] <= cfg_data[64];
  end

  always_ff @(posedge gated_clk[1]) begin
    scale1 <= cfg_data[31:0];
    prior1 <= cfg_data[63:32];
    erase_q[1] <= cfg_data[64];
  end

  // Hold a self-test request until the first frame of its set has started.
  // The lane takes the request at its table register in the same edge that
  // this register drops it.
  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (rst) begin
        invert_q[set] <= 1'b0;
      end else if (load[set]) begin
        invert_q[set] <= cfg_data[65];
      end else if (issue_valid & ~issue_pass & issue_first & (issue_set == set[0])) begin
        invert_q[set] <= 1'b0;
      end
    end
  end

  assign store0 = {invert_q[0], erase_q[0]};
  assign store1 = {invert_q[1], erase_q[1]};

endmodule
