// Reset from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real RESET_NS = 60.0;
  localparam real AFTER_NS = 2000.0;

  // The core reset has acted once the synchronizer and the port register have
  // taken it, and the APB reset at its first pclk edge
  localparam int CORE_ACT_EDGES = 6;
  localparam int APB_ACT_EDGES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic eq_valid = 1'b0;
  logic eq_ready;
  logic eq_sof = 1'b0;
  logic [127:0] eq_data = '0;
  logic dec_ext_valid;
  logic dec_ext_ready = 1'b1;
  logic dec_ext_sof;
  logic dec_ext_pass;
  logic [2:0] dec_ext_frame;
  logic [239:0] dec_ext_data;
  logic dec_apr_valid = 1'b0;
  logic dec_apr_ready;
  logic dec_apr_sof = 1'b0;
  logic [2:0] dec_apr_frame = '0;
  logic [239:0] dec_apr_data = '0;
  logic [511:0] ft_in = '0;
  logic [511:0] ft_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

  dmp_slice dut (.*);

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(3.3);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Control outputs of each domain
  logic [7:0] core_outputs;
  logic [33:0] apb_outputs;
  assign core_outputs = {eq_ready, dec_ext_valid, dec_ext_sof, dec_ext_pass, dec_ext_frame, dec_apr_ready};
  assign apb_outputs = {apb_pready, apb_pslverr, apb_prdata};

  string scenario;
  bit core_reset;
  bit apb_reset;
  bit core_judged;
  bit apb_judged;
  string phase;
  int errors;
  int samples;
  realtime asserted_at;

  function automatic string unknown_core();
    string names;
    names = "";
    if ($isunknown(eq_ready)) names = {names, " eq_ready"};
    if ($isunknown(dec_ext_valid)) names = {names, " dec_ext_valid"};
    if ($isunknown(dec_ext_sof)) names = {names, " dec_ext_sof"};
    if ($isunknown(dec_ext_pass)) names = {names, " dec_ext_pass"};
    if ($isunknown(dec_ext_frame)) names = {names, " dec_ext_frame"};
    if ($isunknown(dec_apr_ready)) names = {names, " dec_apr_ready"};
    if ($isunknown(dut.u_lane_xi.store_error)) names = {names, " u_lane_xi.store_error"};
    if ($isunknown(dut.u_lane_xq.store_error)) names = {names, " u_lane_xq.store_error"};
    if ($isunknown(dut.u_lane_yi.store_error)) names = {names, " u_lane_yi.store_error"};
    if ($isunknown(dut.u_lane_yq.store_error)) names = {names, " u_lane_yq.store_error"};
    if ($isunknown(dut.u_status_counters.store_errors)) names = {names, " u_status_counters.store_errors"};
    return names;
  endfunction

  function automatic string unknown_apb();
    string names;
    names = "";
    if ($isunknown(apb_pready)) names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    if ($isunknown(apb_prdata)) names = {names, " apb_prdata"};
    return names;
  endfunction

  // Sample at every falling clk edge while a window is open
  always @(negedge clk) begin
    string names;
    if (phase != "") begin
      samples++;
      names = "";
      if (core_judged) names = {names, unknown_core()};
      if (apb_judged) names = {names, unknown_apb()};
      if (names != "") begin
        errors++;
        if (errors <= 10) begin
          $display("reset: FAIL %s, %s: X or Z on%s at %0.3f ns", scenario, phase, names, $realtime);
        end
      end
    end
  end

  task automatic wait_clk(input int edges);
    repeat (edges) @(posedge clk);
  endtask

  task automatic wait_pclk(input int edges);
    repeat (edges) @(posedge pclk);
  endtask

  // Read a register that the APB reset sets, to judge apb_prdata inside a read too
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    @(negedge pclk);
    $display("reset: read of %h gives %h, pslverr %b", address, apb_prdata, apb_pslverr);
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("reset=%s", scenario)) scenario = "both";
    core_reset = scenario inside {"core", "both"};
    apb_reset = scenario inside {"apb", "both"};
    if (!(scenario inside {"core", "apb", "both"})) begin
      $display("reset: FAIL unknown scenario %s", scenario);
      $finish;
    end
    $display("reset: scenario %s, rst_n %s, presetn %s", scenario, core_reset ? "asserted" : "held high",
             apb_reset ? "asserted" : "held high");

    // Show that the run starts unknown
    wait_clk(4);
    if (!$isunknown(eq_ready) || !$isunknown(dec_ext_valid)) begin
      $display("reset: FAIL %s: eq_ready %b and dec_ext_valid %b before any reset, an unknown start is expected",
               scenario, eq_ready, dec_ext_valid);
      errors++;
    end else begin
      $display("reset: before any reset eq_ready %b, dec_ext_valid %b, apb_prdata[0] %b", eq_ready, dec_ext_valid,
               apb_prdata[0]);
    end

    // Assert the reset and open the window once it has acted
    @(negedge pclk);
    asserted_at = $realtime;
    if (core_reset) rst_n = 1'b0;
    if (apb_reset) presetn = 1'b0;
    fork
      begin
        if (core_reset) begin
          wait_clk(CORE_ACT_EDGES);
          core_judged = 1'b1;
        end
      end
      begin
        if (apb_reset) begin
          wait_pclk(APB_ACT_EDGES);
          apb_judged = 1'b1;
        end
      end
    join
    phase = "during the reset";
    $display("reset: window opens at %0.3f ns, judging%s%s", $realtime, core_judged ? " the core outputs" : "",
             apb_judged ? " the APB outputs" : "");

    // Release at the minimum length and keep judging with the inputs idle
    #(asserted_at + RESET_NS - $realtime);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    phase = "after the release";
    $display("reset: released at %0.3f ns", $realtime);
    #(AFTER_NS / 2.0);
    if (apb_reset) begin
      apb_read(12'h004);
      apb_read(12'h008);
      apb_read(12'h014);
    end

    // The status registers carry the core's counts, known only once the core has been reset as well
    if (apb_reset && core_reset) begin
      apb_read(12'h018);
    end
    #(AFTER_NS / 2.0);
    phase = "";
    $display("reset: %s: %0d samples, eq_ready %b, dec_apr_ready %b, dec_ext_valid %b, apb_prdata %h, apb_pslverr %b",
             scenario, samples, eq_ready, dec_apr_ready, dec_ext_valid, apb_prdata, apb_pslverr);
    if (samples == 0) begin
      $display("reset: FAIL %s: no sample taken", scenario);
      errors++;
    end
    if (errors == 0) begin
      $display("reset: PASS %s", scenario);
    end else begin
      $display("reset: FAIL %s, %0d faults", scenario, errors);
    end
    $finish;
  end

endmodule
