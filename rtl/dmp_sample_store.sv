// Sample store

module dmp_sample_store
  import dmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        test_enable,
  input  logic                        enable,
  input  logic                        write_enable,
  input  logic [STORE_ADDR_WIDTH-1:0] address,
  input  logic [STORE_WORD_WIDTH-1:0] write_data,
  output logic [STORE_WORD_WIDTH-1:0] read_data
);

  logic                       low_enable;
  logic                       high_enable;
  logic                       low_clk;
  logic                       high_clk;
  logic                       read_high;
  logic [STORE_WORD_WIDTH-1:0] low_data;
  logic [STORE_WORD_WIDTH-1:0] high_data;

  // Select the SRAM of the slot
  assign low_enable = enable & ~address[STORE_ADDR_WIDTH-1];
  assign high_enable = enable & address[STORE_ADDR_WIDTH-1];

  // Clock each SRAM only on the edges that it is enabled
  dmp_macro_clock_gate u_lo_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  dmp_macro_clock_gate u_hi_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  // Slots 0 to 3
  fakeram7_256x34 u_sram_lo (
    .clk     (low_clk),
    .ce_in   (low_enable),
    .we_in   (write_enable),
    .addr_in (address[STORE_ADDR_WIDTH-2:0]),
    .wd_in   (write_data),
    .rd_out  (low_data)
  );

  // Slots 4 to 7
  fakeram7_256x34 u_sram_hi (
    .clk     (high_clk),
    .ce_in   (high_enable),
    .we_in   (write_enable),
    .addr_in (address[STORE_ADDR_WIDTH-2:0]),
    .wd_in   (write_data),
    .rd_out  (high_data)
  );

  // Remember which SRAM answers
  always_ff @(posedge clk) begin
    read_high <= address[STORE_ADDR_WIDTH-1];
  end

  assign read_data = read_high ? high_data : low_data;

endmodule
