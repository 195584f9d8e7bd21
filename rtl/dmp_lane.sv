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
  input  logic [1:0]                 tbl_store0,
  input  logic [1:0]                 tbl_store1,

  // Failing halves of a feedback read
  output logic [STORE_HALVES-1:0]    store_error,

  // LLR buses to and from the exchange
  input  logic [LANE_LLR_WIDTH-1:0]  apr_data,
  output logic [LANE_LLR_WIDTH-1:0]  ext_data,

  // Scan
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out
);

  localparam int ENERGY_WIDTH = 10;
  localparam int SETS = 2;
  localparam int FIRST_GATED_STAGE = 2;
  localparam int LAST_STAGE = 9;

  logic [LANE_DATA_WIDTH-1:0]            input_word;
  logic [LANE_DATA_WIDTH-1:0]            sample_word;
  logic [LANE_DATA_WIDTH-1:0]            delayed_word;
  logic [STORE_WORD_WIDTH-1:0]           read_word;
  logic [STORE_WORD_WIDTH-1:0]           write_word;
  logic [STORE_HALVES-1:0]               write_parity;
  logic [STORE_HALVES-1:0]               read_failed;
  logic [STORE_HALVES-1:0]               erase;
  logic [STORE_HALVES-1:0]               erase_edge3;
  logic [STORE_HALVES-1:0]               erase_edge4;
  logic [1:0]                            store_table [SETS];
  logic                                  frame_start;
  logic                                  invert;
  logic                                  invert_frame;
  logic [LANE_DATA_WIDTH-1:0]            store_word;
  logic [STORE_ADDR_WIDTH-1:0]           store_address;
  logic [LAST_STAGE-1:1]                 beat_valid;
  logic                                  pass_edge1;
  logic                                  pass_edge2;
  logic                                  pass_edge3;
  logic                                  pass_edge4;
  logic                                  set_edge1;
  logic                                  set_edge2;
  logic                                  set_edge3;
  logic                                  set_edge4;
  logic                                  test_enable;
  logic [LAST_STAGE:FIRST_GATED_STAGE]   stage_clk;
  logic [SCALE_WIDTH-1:0]                scale_table [SETS];
  logic [AMPLITUDES-1:0][PRIOR_WIDTH-1:0] prior_table [SETS];
  logic [SCALE_WIDTH-1:0]                scale;
  logic [AMPLITUDES-1:0][ENERGY_WIDTH-1:0] energy [STORE_HALVES];
  logic [LANE_LLR_WIDTH-1:0]             apriori_word;

  // Energy and prior term c = floor(A * A * s / 32) + p
  function automatic logic [ENERGY_WIDTH-1:0] energy_term(
    input logic [SCALE_WIDTH-1:0] scale_value,
    input logic [PRIOR_WIDTH-1:0] prior_value,
    input int                     square
  );
    logic [13:0] product;
    product = 14'(scale_value) * 14'(square);
    return ENERGY_WIDTH'(product[13:5]) + ENERGY_WIDTH'(prior_value);
  endfunction

  // Take the samples
  always_ff @(posedge clk) begin
    input_word <= in_data;
  end

  // Take the issue control
  always_ff @(posedge clk) begin
    beat_valid[1] <= ctl_valid;
    pass_edge1 <= ctl_pass;
    set_edge1 <= ctl_set;
    store_address <= ctl_addr;
    sample_word <= input_word;
  end

  // Carry the valid bit down the pipeline
  always_ff @(posedge clk) begin
    beat_valid[LAST_STAGE-1:2] <= beat_valid[LAST_STAGE-2:1];
  end

  // Gate each stage with the valid bit of the stage before
  assign test_enable = scan_en | scan_mode;

  for (genvar stage = FIRST_GATED_STAGE; stage <= LAST_STAGE; stage++) begin : g_stage
    dmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid[stage-1]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Invert the parity of a self-test frame, taking the request at its first beat
  assign frame_start = store_address[BEAT_INDEX_WIDTH-1:0] == '0;
  assign invert = frame_start ? store_table[set_edge1][1] : invert_frame;

  always_ff @(posedge stage_clk[2]) begin
    if (~pass_edge1) begin
      invert_frame <= invert;
    end
  end

  // Add the parity of each half
  for (genvar half = 0; half < STORE_HALVES; half++) begin : g_write_parity
    assign write_parity[half] = ^sample_word[STORE_HALF_WIDTH*half +: STORE_HALF_WIDTH] ^ invert;
  end

  assign write_word = {write_parity, sample_word};

  // Write or read the store
  dmp_sample_store u_store (
    .clk          (clk),
    .test_enable  (test_enable),
    .enable       (beat_valid[1]),
    .write_enable (~pass_edge1),
    .address      (store_address),
    .write_data   (write_word),
    .read_data    (read_word)
  );

  // Delay the sample word past the store
  always_ff @(posedge stage_clk[2]) begin
    delayed_word <= sample_word;
    pass_edge2 <= pass_edge1;
    set_edge2 <= set_edge1;
  end

  // Register the tables
  always_ff @(posedge clk) begin
    scale_table[0] <= tbl_scale0;
    scale_table[1] <= tbl_scale1;
    prior_table[0] <= tbl_prior0;
    prior_table[1] <= tbl_prior1;
    store_table[0] <= tbl_store0;
    store_table[1] <= tbl_store1;
  end

  // Check both halves of a feedback read
  for (genvar half = 0; half < STORE_HALVES; half++) begin : g_check
    assign read_failed[half] = ^read_word[STORE_HALF_WIDTH*half +: STORE_HALF_WIDTH]
                             ^ read_word[LANE_DATA_WIDTH+half];
    assign erase[half] = pass_edge2 & read_failed[half] & store_table[set_edge2][0];
  end

  // Pulse the error flags on the free-running clock, since the stage registers hold through stalls
  always_ff @(posedge clk) begin
    store_error <= {STORE_HALVES{beat_valid[2] & pass_edge2}} & read_failed;
  end

  // Pick the sample word of a first pass or the stored word
  always_ff @(posedge stage_clk[3]) begin
    for (int half = 0; half < STORE_HALVES; half++) begin
      if (erase[half]) begin
        store_word[STORE_HALF_WIDTH*half +: STORE_HALF_WIDTH] <= '0;
      end else if (pass_edge2) begin
        store_word[STORE_HALF_WIDTH*half +: STORE_HALF_WIDTH] <= read_word[STORE_HALF_WIDTH*half +: STORE_HALF_WIDTH];
      end else begin
        store_word[STORE_HALF_WIDTH*half +: STORE_HALF_WIDTH] <= delayed_word[STORE_HALF_WIDTH*half +: STORE_HALF_WIDTH];
      end
    end
    erase_edge3 <= erase;
    scale <= scale_table[set_edge2];
    pass_edge3 <= pass_edge2;
    set_edge3 <= set_edge2;
  end

  // Take the a priori LLRs
  always_ff @(posedge stage_clk[4]) begin
    apriori_word <= apr_data;
    erase_edge4 <= erase_edge3;
    pass_edge4 <= pass_edge3;
    set_edge4 <= set_edge3;
  end

  // Compute c for both sets and select the beat's set. An erased half takes
  // the prior penalty alone, as if its scale were 0.
  for (genvar m = 0; m < AMPLITUDES; m++) begin : g_energy
    localparam int SQUARE = (2 * m + 1) * (2 * m + 1);
    localparam int WIDTH = $clog2(SQUARE * (2 ** SCALE_WIDTH - 1) / 32 + 2 ** PRIOR_WIDTH);

      // Size each term to its largest value, so that no register bit is always 0
    logic [WIDTH-1:0] table_term [SETS];
    logic [WIDTH-1:0] selected [STORE_HALVES];

    always_ff @(posedge clk) begin
      for (int set = 0; set < SETS; set++) begin
        table_term[set] <= WIDTH'(energy_term(scale_table[set], prior_table[set][m], SQUARE));
      end
    end

    for (genvar half = 0; half < STORE_HALVES; half++) begin : g_half
      always_ff @(posedge stage_clk[5]) begin
        if (erase_edge4[half]) begin
          selected[half] <= WIDTH'(prior_table[set_edge4][m]);
        end else begin
          selected[half] <= table_term[set_edge4];
        end
      end

      assign energy[half][m] = ENERGY_WIDTH'(selected[half]);
    end
  end

  // Demap the four samples
  for (genvar j = 0; j < LANE_SAMPLES; j++) begin : g_engine
    dmp_demap_engine u_engine (
      .stage_clk (stage_clk[LAST_STAGE:4]),
      .sample    (store_word[SAMPLE_WIDTH*j +: SAMPLE_WIDTH]),
      .scale     (scale),
      .apriori   (apriori_word[GROUP_WIDTH*j +: GROUP_WIDTH]),
      .feedback  (pass_edge4),
      .energy    (energy[j * STORE_HALVES / LANE_SAMPLES]),
      .extrinsic (ext_data[GROUP_WIDTH*j +: GROUP_WIDTH])
    );
  end

  // Tie off the scan outputs until the layout inserts the chains
  assign scan_out = '0;

endmodule
