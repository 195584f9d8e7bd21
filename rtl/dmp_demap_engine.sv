// Demap engine

module dmp_demap_engine
  import dmp_pkg::*;
#(
  localparam int ENERGY_WIDTH = 10
)
(
  input  logic [9:4]                              stage_clk,
  input  logic [SAMPLE_WIDTH-1:0]                 sample,
  input  logic [SCALE_WIDTH-1:0]                  scale,
  input  logic [GROUP_WIDTH-1:0]                  apriori,
  input  logic                                    feedback,
  input  logic [AMPLITUDES-1:0][ENERGY_WIDTH-1:0] energy,
  output logic [GROUP_WIDTH-1:0]                  extrinsic
);

  localparam int SUM_WIDTH = 12;
  localparam int TERM_WIDTH = 7;
  localparam int DIFFERENCE_WIDTH = METRIC_WIDTH + 2;
  localparam int POINTS = 2 * AMPLITUDES;

  // Points from A = -7 to 7, label bits b2 b1 b0
  localparam int AMPLITUDE [POINTS] = '{-7, -5, -3, -1, 1, 3, 5, 7};
  localparam logic [2:0] LABEL [POINTS] = '{
    3'b011, 3'b111, 3'b101, 3'b001, 3'b000, 3'b100, 3'b110, 3'b010
  };

  // Pairs of points, then pairs of pairs whose label bit k is 0 and 1
  localparam int PAIRS = 8;
  localparam int PAIR_FIRST [PAIRS] = '{4, 6, 3, 1, 4, 5, 3, 2};
  localparam int PAIR_SECOND [PAIRS] = '{5, 7, 2, 0, 7, 6, 0, 1};
  localparam int ZERO_FIRST [3] = '{0, 0, 4};
  localparam int ZERO_SECOND [3] = '{1, 2, 6};
  localparam int ONE_FIRST [3] = '{2, 1, 5};
  localparam int ONE_SECOND [3] = '{3, 3, 7};

  localparam logic signed [SUM_WIDTH-1:0] METRIC_MAX = SUM_WIDTH'(2 ** (METRIC_WIDTH - 1) - 1);
  localparam logic signed [SUM_WIDTH-1:0] METRIC_MIN = SUM_WIDTH'(-(2 ** (METRIC_WIDTH - 1)));
  localparam logic signed [DIFFERENCE_WIDTH-1:0] LLR_MAX = DIFFERENCE_WIDTH'(LLR_LIMIT);
  localparam logic signed [DIFFERENCE_WIDTH-1:0] LLR_MIN = DIFFERENCE_WIDTH'(-LLR_LIMIT);
  localparam logic [LLR_WIDTH-1:0] LLR_MINUS16 = LLR_WIDTH'(-16);
  localparam logic [LLR_WIDTH-1:0] LLR_MINUS15 = LLR_WIDTH'(-15);

  logic signed [15:0]             product;
  logic signed [SAMPLE_WIDTH-1:0] scaled;
  logic signed [SAMPLE_WIDTH-1:0] scaled_edge5;
  logic signed [9:0]              product3;
  logic signed [10:0]             product5;
  logic signed [10:0]             product7;
  logic [7:0]                     upper3;
  logic [7:0]                     upper5;
  logic [7:0]                     upper7;
  logic signed [SUM_WIDTH-1:0]    multiple [AMPLITUDES];
  logic [GROUP_WIDTH-1:0]         apriori_read;
  logic [GROUP_WIDTH-1:0]         apriori_used;
  logic signed [METRIC_WIDTH-1:0] metric [POINTS];
  logic [GROUP_WIDTH-1:0]         apriori_edge5;
  logic [GROUP_WIDTH-1:0]         apriori_edge6;
  logic [GROUP_WIDTH-1:0]         apriori_edge7;
  logic [GROUP_WIDTH-1:0]         apriori_edge8;
  logic signed [METRIC_WIDTH-1:0] pair [PAIRS];
  logic signed [METRIC_WIDTH-1:0] maximum0 [3];
  logic signed [METRIC_WIDTH-1:0] maximum1 [3];

  // Scale the sample, t = floor(y * s / 256)
  assign product = 16'($signed(sample)) * 16'(scale);

  always_ff @(posedge stage_clk[4]) begin
    scaled <= product[15:8];
  end

  // Form the multiples of t
  assign product3 = 10'(scaled) * 10'sd3;
  assign product5 = 11'(scaled) * 11'sd5;
  assign product7 = 11'(scaled) * 11'sd7;

  // Register only the bits that t and 3t do not already hold, the sign and low bits repeat them
  always_ff @(posedge stage_clk[5]) begin
    scaled_edge5 <= scaled;
    upper3 <= product3[8:1];
    upper5 <= product5[9:2];
    upper7 <= product7[9:2];
  end

  assign multiple[0] = SUM_WIDTH'(scaled_edge5);
  assign multiple[1] = SUM_WIDTH'($signed({scaled_edge5[7], upper3, scaled_edge5[0]}));
  assign multiple[2] = SUM_WIDTH'($signed({scaled_edge5[7], upper5, scaled_edge5[1:0]}));
  assign multiple[3] = SUM_WIDTH'($signed({scaled_edge5[7], upper7, upper3[0], scaled_edge5[0]}));

  // Read an a priori LLR of -16 as -15, once for every use below
  for (genvar k = 0; k < 3; k++) begin : g_apriori_read
    assign apriori_read[LLR_WIDTH*k +: LLR_WIDTH] = apriori[LLR_WIDTH*k +: LLR_WIDTH] == LLR_MINUS16
                                                  ? LLR_MINUS15
                                                  : apriori[LLR_WIDTH*k +: LLR_WIDTH];
  end

  // Zero the a priori LLRs of a first pass
  assign apriori_used = feedback ? apriori_read : '0;

  // Delay the a priori LLRs to the extrinsic stage
  always_ff @(posedge stage_clk[5]) begin
    apriori_edge5 <= apriori_used;
  end

  always_ff @(posedge stage_clk[6]) begin
    apriori_edge6 <= apriori_edge5;
  end

  always_ff @(posedge stage_clk[7]) begin
    apriori_edge7 <= apriori_edge6;
  end

  always_ff @(posedge stage_clk[8]) begin
    apriori_edge8 <= apriori_edge7;
  end

  // Add the a priori LLRs at the ones of a label, which gives -q
  function automatic logic signed [TERM_WIDTH-1:0] label_sum(
    input logic [2:0]             label,
    input logic [GROUP_WIDTH-1:0] group
  );
    label_sum = '0;
    for (int k = 0; k < 3; k++) begin
      if (label[k]) begin
        label_sum = label_sum + TERM_WIDTH'($signed(group[LLR_WIDTH*k +: LLR_WIDTH]));
      end
    end
  endfunction

  // Form the eight metrics
  for (genvar i = 0; i < POINTS; i++) begin : g_point
    localparam int M = (AMPLITUDE[i] < 0 ? -AMPLITUDE[i] : AMPLITUDE[i]) / 2;
    localparam int ONES = int'(LABEL[i][0]) + int'(LABEL[i][1]) + int'(LABEL[i][2]);

    logic signed [TERM_WIDTH-1:0] apriori_sum;
    logic signed [SUM_WIDTH-1:0]  sum;

    // Register only sums of two or more LLRs, because a single one is already in the delay register
    if (ONES > 1) begin : g_sum
      localparam int BITS = LLR_WIDTH + $clog2(ONES);

      logic signed [BITS-1:0] registered_sum;

      always_ff @(posedge stage_clk[5]) begin
        registered_sum <= BITS'(label_sum(LABEL[i], apriori_used));
      end

      assign apriori_sum = TERM_WIDTH'(registered_sum);
    end else begin : g_single
      assign apriori_sum = label_sum(LABEL[i], apriori_edge5);
    end

    if (AMPLITUDE[i] > 0) begin : g_positive
      assign sum = multiple[M] - SUM_WIDTH'(energy[M]) - SUM_WIDTH'(apriori_sum);
    end else begin : g_negative
      assign sum = -multiple[M] - SUM_WIDTH'(energy[M]) - SUM_WIDTH'(apriori_sum);
    end

    always_ff @(posedge stage_clk[6]) begin
      if (sum > METRIC_MAX) begin
        metric[i] <= METRIC_MAX[METRIC_WIDTH-1:0];
      end else if (sum < METRIC_MIN) begin
        metric[i] <= METRIC_MIN[METRIC_WIDTH-1:0];
      end else begin
        metric[i] <= sum[METRIC_WIDTH-1:0];
      end
    end
  end

  // Take the maxima of the pairs
  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    always_ff @(posedge stage_clk[7]) begin
      if (metric[PAIR_FIRST[i]] > metric[PAIR_SECOND[i]]) begin
        pair[i] <= metric[PAIR_FIRST[i]];
      end else begin
        pair[i] <= metric[PAIR_SECOND[i]];
      end
    end
  end

  // Take the maxima for each label bit
  for (genvar k = 0; k < 3; k++) begin : g_maximum
    always_ff @(posedge stage_clk[8]) begin
      if (pair[ZERO_FIRST[k]] > pair[ZERO_SECOND[k]]) begin
        maximum0[k] <= pair[ZERO_FIRST[k]];
      end else begin
        maximum0[k] <= pair[ZERO_SECOND[k]];
      end
      if (pair[ONE_FIRST[k]] > pair[ONE_SECOND[k]]) begin
        maximum1[k] <= pair[ONE_FIRST[k]];
      end else begin
        maximum1[k] <= pair[ONE_SECOND[k]];
      end
    end
  end

  // Limit the extrinsic LLRs
  for (genvar k = 0; k < 3; k++) begin : g_extrinsic
    logic signed [DIFFERENCE_WIDTH-1:0] difference;

    assign difference = DIFFERENCE_WIDTH'(maximum0[k])
                      - DIFFERENCE_WIDTH'(maximum1[k])
                      - DIFFERENCE_WIDTH'($signed(apriori_edge8[LLR_WIDTH*k +: LLR_WIDTH]));

    always_ff @(posedge stage_clk[9]) begin
      if (difference > LLR_MAX) begin
        extrinsic[LLR_WIDTH*k +: LLR_WIDTH] <= LLR_MAX[LLR_WIDTH-1:0];
      end else if (difference < LLR_MIN) begin
        extrinsic[LLR_WIDTH*k +: LLR_WIDTH] <= LLR_MIN[LLR_WIDTH-1:0];
      end else begin
        extrinsic[LLR_WIDTH*k +: LLR_WIDTH] <= difference[LLR_WIDTH-1:0];
      end
    end
  end

endmodule
