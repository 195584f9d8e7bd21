// Demap lane

module dmp_lane
  import dmp_pkg::*;
(
  input  logic                       clk,

  // Samples from the equalizer port
  input  logic [LANE_DATA_WIDTH-1:0] in_data,

  // Issue control from the sequencer
  input  logic                       ctl_valid,
  input  logic                       ctl_pass,
  input  logic [STORE_ADDR_WIDTH-1:0] ctl_addr,
  input  logic                       ctl_set,

  // Table sets
  input  logic [SCALE_WIDTH-1:0]     tbl_scale0,
  input  logic [SCALE_WIDTH-1:0]     tbl_scale1,
  input  logic [4*PRIOR_WIDTH-1:0]   tbl_prior0,
  input  logic [4*PRIOR_WIDTH-1:0]   tbl_prior1,

  // LLR buses to and from the exchange
  input  logic [LANE_LLR_WIDTH-1:0]  apr_data,
  output logic [LANE_LLR_WIDTH-1:0]  ext_data,

  // Scan
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out
);

endmodule
