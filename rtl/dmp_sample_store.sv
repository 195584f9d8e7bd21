// Sample store

module dmp_sample_store
  import dmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        enable,
  input  logic                        write_enable,
  input  logic [STORE_ADDR_WIDTH-1:0] address,
  input  logic [LANE_DATA_WIDTH-1:0]  write_data,
  output logic [LANE_DATA_WIDTH-1:0]  read_data
);

  logic                       low_enable;
  logic                       high_enable;
  logic                       read_high;
  logic [LANE_DATA_WIDTH-1:0] low_data;
  logic [LANE_DATA_WIDTH-1:0] high_data;

  // Select the SRAM of the slot
  assign low_enable = enable & ~address[STORE_ADDR_WIDTH-1];
  assign high_enable = enable & address[STORE_ADDR_WIDTH-1];

  // Slots 0 to 3
  fakeram7_256x32 u_sram_lo (
    .clk     (clk),
    .ce_in   (low_enable),
    .we_in   (write_enable),
    .addr_in (address[STORE_ADDR_WIDTH-2:0]),
    .wd_in   (write_data),
    .rd_out  (low_data)
  );

  // Slots 4 to 7
  fakeram7_256x32 u_sram_hi (
    .clk     (clk),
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
