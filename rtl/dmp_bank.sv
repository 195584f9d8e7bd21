// Exchange bank

module dmp_bank
  import dmp_pkg::*;
(
  input  logic                                clk,
  input  logic                                test_enable,
  input  logic                                read_enable,
  input  logic [BANK_ADDR_WIDTH-1:0]          read_address,
  output logic [BANK_SLOTS*GROUP_WIDTH-1:0]   read_data,
  input  logic                                write_enable,
  input  logic [BANK_ADDR_WIDTH-1:0]          write_address,
  input  logic [BANK_SLOTS*GROUP_WIDTH-1:0]   write_data
);

  localparam int DATA_WIDTH = BANK_SLOTS * GROUP_WIDTH;
  localparam int SPARE_WIDTH = BANK_WORD_WIDTH - DATA_WIDTH;

  logic [BANK_WORD_WIDTH-1:0] read_word;
  logic [BANK_WORD_WIDTH-1:0] write_word;
  logic                       read_clk;
  logic                       write_clk;

  // Write the spare bits as zeros
  assign write_word = {{SPARE_WIDTH{1'b0}}, write_data};

  // Clock each port only on the edges that it is enabled
  dmp_macro_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  dmp_macro_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_regfile (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_word),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_word),
    .wmask_in  ({BANK_WORD_WIDTH{1'b1}})
  );

  assign read_data = read_word[DATA_WIDTH-1:0];

endmodule
