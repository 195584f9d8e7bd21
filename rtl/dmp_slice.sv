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

  logic                              core_rst;
  logic                              core_logic_rst;
  logic                              apb_rst;
  logic                              test_enable;

  logic                              ctl_valid;
  logic                              ctl_pass;
  logic [STORE_ADDR_WIDTH-1:0]       ctl_addr;
  logic                              ctl_set;
  logic [31:0]                       set_scale [2];
  logic [31:0]                       set_prior [2];
  logic [1:0]                        set_store [2];
  logic [2*LANES-1:0]                store_error;
  logic [2*LANES-1:0]                store_events;
  logic [LANES*LANE_LLR_WIDTH-1:0]   lane_ext_data;
  logic [LANES*LANE_LLR_WIDTH-1:0]   lane_apr_data;

  logic                              rd_valid;
  logic                              rd_half;
  logic [BEAT_INDEX_WIDTH-1:0]       rd_beat;
  logic                              wr_valid;
  logic                              wr_half;
  logic [BEAT_INDEX_WIDTH-1:0]       wr_beat;
  logic [FRAME_WIDTH-1:0]            wr_frame;
  logic                              wr_pass;
  logic [1:0]                        apr_drop;
  logic [1:0]                        half_ok;
  logic [1:0]                        apr_full;
  logic [2*FRAME_WIDTH-1:0]          apr_frame;
  logic [1:0]                        apr_start;
  logic                              apr_stray;

  logic                              slot_start;
  logic [1:0]                        set_in_use;
  logic                              current_set;
  logic                              start_set;
  logic                              configured;
  logic                              cfg_request;
  logic                              cfg_ack;
  logic                              core_request;
  logic [65:0]                       cfg_data;

  logic [31:0]                       nscale;
  logic [31:0]                       prior;
  logic                              commit;
  logic                              busy;
  logic                              erase;
  logic                              invert;
  logic                              invert_write;
  logic                              invert_taken;

  logic                              frame_event;
  logic                              missed_event;
  logic [1:0]                        discard_events;
  logic [1:0]                        sof_error_events;
  logic [15:0]                       frames;
  logic [7:0]                        missed;
  logic [7:0]                        discarded;
  logic [7:0]                        sof_errors;
  logic [31:0]                       store_errors;
  logic [73:0]                       snapshot;
  logic [73:0]                       status;

  logic [511:0]                      ft_stage1_q;
  logic [511:0]                      ft_stage2_q;

  // Resets
  dmp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst  (core_rst),
    .logic_rst (core_logic_rst)
  );

  // Take presetn as a synchronous reset, as APB defines it, so that an access in the first cycle after it ends is served
  assign apb_rst = ~presetn;

  assign test_enable = scan_en | scan_mode;

  // Lanes
  dmp_lane u_lane_xi (
    .clk         (clk),
    .in_data     (eq_data[31:0]),
    .ctl_valid   (ctl_valid),
    .ctl_pass    (ctl_pass),
    .ctl_addr    (ctl_addr),
    .ctl_set     (ctl_set),
    .tbl_scale0  (set_scale[0][7:0]),
    .tbl_scale1  (set_scale[1][7:0]),
    .tbl_prior0  (set_prior[0]),
    .tbl_prior1  (set_prior[1]),
    .tbl_store0  (set_store[0]),
    .tbl_store1  (set_store[1]),
    .store_error (store_error[1:0]),
    .apr_data    (lane_apr_data[59:0]),
    .ext_data    (lane_ext_data[59:0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  dmp_lane u_lane_xq (
    .clk         (clk),
    .in_data     (eq_data[63:32]),
    .ctl_valid   (ctl_valid),
    .ctl_pass    (ctl_pass),
    .ctl_addr    (ctl_addr),
    .ctl_set     (ctl_set),
    .tbl_scale0  (set_scale[0][15:8]),
    .tbl_scale1  (set_scale[1][15:8]),
    .tbl_prior0  (set_prior[0]),
    .tbl_prior1  (set_prior[1]),
    .tbl_store0  (set_store[0]),
    .tbl_store1  (set_store[1]),
    .store_error (store_error[3:2]),
    .apr_data    (lane_apr_data[119:60]),
    .ext_data    (lane_ext_data[119:60]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  dmp_lane u_lane_yi (
    .clk         (clk),
    .in_data     (eq_data[95:64]),
    .ctl_valid   (ctl_valid),
    .ctl_pass    (ctl_pass),
    .ctl_addr    (ctl_addr),
    .ctl_set     (ctl_set),
    .tbl_scale0  (set_scale[0][23:16]),
    .tbl_scale1  (set_scale[1][23:16]),
    .tbl_prior0  (set_prior[0]),
    .tbl_prior1  (set_prior[1]),
    .tbl_store0  (set_store[0]),
    .tbl_store1  (set_store[1]),
    .store_error (store_error[5:4]),
    .apr_data    (lane_apr_data[179:120]),
    .ext_data    (lane_ext_data[179:120]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  dmp_lane u_lane_yq (
    .clk         (clk),
    .in_data     (eq_data[127:96]),
    .ctl_valid   (ctl_valid),
    .ctl_pass    (ctl_pass),
    .ctl_addr    (ctl_addr),
    .ctl_set     (ctl_set),
    .tbl_scale0  (set_scale[0][31:24]),
    .tbl_scale1  (set_scale[1][31:24]),
    .tbl_prior0  (set_prior[0]),
    .tbl_prior1  (set_prior[1]),
    .tbl_store0  (set_store[0]),
    .tbl_store1  (set_store[1]),
    .store_error (store_error[7:6]),
    .apr_data    (lane_apr_data[239:180]),
    .ext_data    (lane_ext_data[239:180]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // Exchange
  dmp_exchange u_exchange (
    .clk           (clk),
    .core_rst      (core_rst),
    .lane_ext_data (lane_ext_data),
    .lane_apr_data (lane_apr_data),
    .wr_valid      (wr_valid),
    .wr_half       (wr_half),
    .wr_beat       (wr_beat),
    .wr_frame      (wr_frame),
    .wr_pass       (wr_pass),
    .rd_valid      (rd_valid),
    .rd_half       (rd_half),
    .rd_beat       (rd_beat),
    .apr_drop      (apr_drop),
    .half_ok       (half_ok),
    .apr_full      (apr_full),
    .apr_frame     (apr_frame),
    .apr_start     (apr_start),
    .apr_stray     (apr_stray),
    .dec_ext_valid (dec_ext_valid),
    .dec_ext_ready (dec_ext_ready),
    .dec_ext_sof   (dec_ext_sof),
    .dec_ext_pass  (dec_ext_pass),
    .dec_ext_frame (dec_ext_frame),
    .dec_ext_data  (dec_ext_data),
    .dec_apr_valid (dec_apr_valid),
    .dec_apr_ready (dec_apr_ready),
    .dec_apr_sof   (dec_apr_sof),
    .dec_apr_frame (dec_apr_frame),
    .dec_apr_data  (dec_apr_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // Frame sequencer
  dmp_sequencer u_sequencer (
    .clk              (clk),
    .rst              (core_logic_rst),
    .port_rst         (core_rst),
    .eq_valid         (eq_valid),
    .eq_sof           (eq_sof),
    .eq_ready         (eq_ready),
    .configured       (configured),
    .start_set        (start_set),
    .slot_start       (slot_start),
    .set_in_use       (set_in_use),
    .ctl_valid        (ctl_valid),
    .ctl_pass         (ctl_pass),
    .ctl_addr         (ctl_addr),
    .ctl_set          (ctl_set),
    .rd_valid         (rd_valid),
    .rd_half          (rd_half),
    .rd_beat          (rd_beat),
    .wr_valid         (wr_valid),
    .wr_half          (wr_half),
    .wr_beat          (wr_beat),
    .wr_frame         (wr_frame),
    .wr_pass          (wr_pass),
    .apr_drop         (apr_drop),
    .half_ok          (half_ok),
    .apr_full         (apr_full),
    .apr_frame        (apr_frame),
    .apr_start        (apr_start),
    .apr_stray        (apr_stray),
    .frame_event      (frame_event),
    .missed_event     (missed_event),
    .discard_events   (discard_events),
    .sof_error_events (sof_error_events)
  );

  // Table sets
  dmp_tables u_tables (
    .clk          (clk),
    .rst          (core_logic_rst),
    .test_enable  (test_enable),
    .cfg_request  (cfg_request),
    .cfg_data     (cfg_data),
    .cfg_ack      (cfg_ack),
    .core_request (core_request),
    .slot_start   (slot_start),
    .set_in_use   (set_in_use),
    .issue_valid  (ctl_valid),
    .issue_pass   (ctl_pass),
    .issue_first  (ctl_addr[BEAT_INDEX_WIDTH-1:0] == '0),
    .issue_set    (ctl_set),
    .current_set  (current_set),
    .start_set    (start_set),
    .configured   (configured),
    .scale0       (set_scale[0]),
    .scale1       (set_scale[1]),
    .prior0       (set_prior[0]),
    .prior1       (set_prior[1]),
    .store0       (set_store[0]),
    .store1       (set_store[1])
  );

  // Take the lanes' parity events into a register of the top
  always_ff @(posedge clk) begin
    if (core_logic_rst) begin
      store_events <= '0;
    end else begin
      store_events <= store_error;
    end
  end

  // Status counters and their crossing
  dmp_status_counters u_status_counters (
    .clk              (clk),
    .rst              (core_logic_rst),
    .frame_event      (frame_event),
    .missed_event     (missed_event),
    .discard_events   (discard_events),
    .sof_error_events (sof_error_events),
    .store_events     (store_events),
    .frames           (frames),
    .missed           (missed),
    .discarded        (discarded),
    .sof_errors       (sof_errors),
    .store_errors     (store_errors)
  );

  assign snapshot = {store_errors, configured, current_set, sof_errors, discarded, missed, frames};

  dmp_status_cdc #(
    .WIDTH (74)
  ) u_status_cdc (
    .clk      (clk),
    .core_rst (core_logic_rst),
    .snapshot (snapshot),
    .pclk     (pclk),
    .apb_rst  (apb_rst),
    .status   (status)
  );

  // APB register file and configuration crossing
  dmp_apb_regs u_apb_regs (
    .pclk         (pclk),
    .rst          (apb_rst),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .nscale       (nscale),
    .prior        (prior),
    .commit       (commit),
    .busy         (busy),
    .erase        (erase),
    .invert       (invert),
    .invert_write (invert_write),
    .invert_taken (invert_taken),
    .status0      (status[31:0]),
    .status1      (status[41:32]),
    .status2      (status[73:42])
  );

  dmp_cfg_cdc u_cfg_cdc (
    .pclk         (pclk),
    .apb_rst      (apb_rst),
    .commit       (commit),
    .nscale       (nscale),
    .prior        (prior),
    .erase        (erase),
    .invert       (invert),
    .invert_write (invert_write),
    .busy         (busy),
    .invert_taken (invert_taken),
    .clk          (clk),
    .core_request (core_request),
    .cfg_ack      (cfg_ack),
    .cfg_request  (cfg_request),
    .cfg_data     (cfg_data)
  );

  // Feedthrough, two stages without reset
  always_ff @(posedge clk) begin
    ft_stage1_q <= ft_in;
    ft_stage2_q <= ft_stage1_q;
  end

  assign ft_out = ft_stage2_q;

  // Top chains are stitched in the layout
  assign scan_out[24:20] = '0;

endmodule
