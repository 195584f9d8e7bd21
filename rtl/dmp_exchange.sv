// LLR exchange

module dmp_exchange
  import dmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst,

  // Lane buses
  input  logic [LANES*LANE_LLR_WIDTH-1:0] lane_ext_data,
  output logic [LANES*LANE_LLR_WIDTH-1:0] lane_apr_data,

  // Interleaver write control, edge 9
  input  logic                        wr_valid,
  input  logic                        wr_half,
  input  logic [BEAT_INDEX_WIDTH-1:0] wr_beat,
  input  logic [FRAME_WIDTH-1:0]      wr_frame,
  input  logic                        wr_pass,

  // De-interleaver read control, edge 0
  input  logic                        rd_valid,
  input  logic                        rd_half,
  input  logic [BEAT_INDEX_WIDTH-1:0] rd_beat,

  // Sequencer status
  input  logic [1:0]                  apr_drop,
  output logic [1:0]                  half_ok,
  output logic [1:0]                  apr_full,
  output logic [2*FRAME_WIDTH-1:0]    apr_frame,
  output logic [1:0]                  apr_start,
  output logic                        apr_stray,

  // Decoder extrinsic output
  output logic                        dec_ext_valid,
  input  logic                        dec_ext_ready,
  output logic                        dec_ext_sof,
  output logic                        dec_ext_pass,
  output logic [FRAME_WIDTH-1:0]      dec_ext_frame,
  output logic [BEAT_WIDTH-1:0]       dec_ext_data,

  // Decoder a priori input
  input  logic                        dec_apr_valid,
  output logic                        dec_apr_ready,
  input  logic                        dec_apr_sof,
  input  logic [FRAME_WIDTH-1:0]      dec_apr_frame,
  input  logic [BEAT_WIDTH-1:0]       dec_apr_data,

  // Scan
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

endmodule
