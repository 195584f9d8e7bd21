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

  logic rst;
  logic test_enable;
  logic read_issue;
  logic fill_valid;
  logic fill_sof;
  logic fill_pass;
  logic [FRAME_WIDTH-1:0] fill_frame;
  logic [BEAT_WIDTH-1:0] fill_data;
  logic [$clog2(BUFFER_BEATS+1)-1:0] buffer_free;

  // Reset the logic one edge after the ports close
  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  assign test_enable = scan_en | scan_mode;

  dmp_interleave u_interleave (
    .clk           (clk),
    .test_enable   (test_enable),
    .rst           (rst),
    .lane_ext_data (lane_ext_data),
    .wr_valid      (wr_valid),
    .wr_half       (wr_half),
    .wr_beat       (wr_beat),
    .wr_frame      (wr_frame),
    .wr_pass       (wr_pass),
    .buffer_free   (buffer_free),
    .read_issue    (read_issue),
    .fill_valid    (fill_valid),
    .fill_sof      (fill_sof),
    .fill_pass     (fill_pass),
    .fill_frame    (fill_frame),
    .fill_data     (fill_data),
    .half_ok       (half_ok)
  );

  dmp_out_buffer u_out_buffer (
    .clk           (clk),
    .rst           (rst),
    .core_rst      (core_rst),
    .test_enable   (test_enable),
    .read_issue    (read_issue),
    .fill_valid    (fill_valid),
    .fill_sof      (fill_sof),
    .fill_pass     (fill_pass),
    .fill_frame    (fill_frame),
    .fill_data     (fill_data),
    .buffer_free   (buffer_free),
    .dec_ext_valid (dec_ext_valid),
    .dec_ext_ready (dec_ext_ready),
    .dec_ext_sof   (dec_ext_sof),
    .dec_ext_pass  (dec_ext_pass),
    .dec_ext_frame (dec_ext_frame),
    .dec_ext_data  (dec_ext_data)
  );

  dmp_deinterleave u_deinterleave (
    .clk           (clk),
    .test_enable   (test_enable),
    .rst           (rst),
    .core_rst      (core_rst),
    .dec_apr_valid (dec_apr_valid),
    .dec_apr_ready (dec_apr_ready),
    .dec_apr_sof   (dec_apr_sof),
    .dec_apr_frame (dec_apr_frame),
    .dec_apr_data  (dec_apr_data),
    .rd_valid      (rd_valid),
    .rd_half       (rd_half),
    .rd_beat       (rd_beat),
    .apr_drop      (apr_drop),
    .apr_full      (apr_full),
    .apr_frame     (apr_frame),
    .apr_start     (apr_start),
    .apr_stray     (apr_stray),
    .lane_apr_data (lane_apr_data)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
