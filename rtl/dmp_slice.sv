// Demapper slice

module dmp_slice
  import dmp_pkg::*;
(
  // Clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // Equalizer
  input  logic                   eq_valid,
  output logic                   eq_ready,
  input  logic                   eq_sof,
  input  logic [127:0]           eq_data,

  // Decoder, extrinsic out
  output logic                   dec_ext_valid,
  input  logic                   dec_ext_ready,
  output logic                   dec_ext_sof,
  output logic                   dec_ext_pass,
  output logic [2:0]             dec_ext_frame,
  output logic [239:0]           dec_ext_data,

  // Decoder, a priori in
  input  logic                   dec_apr_valid,
  output logic                   dec_apr_ready,
  input  logic                   dec_apr_sof,
  input  logic [2:0]             dec_apr_frame,
  input  logic [239:0]           dec_apr_data,

  // Feedthrough
  input  logic [511:0]           ft_in,
  output logic [511:0]           ft_out,

  // APB3
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [24:0]            scan_in,
  output logic [24:0]            scan_out
);

endmodule
