// Demapper slice package

package dmp_pkg;

  // Lane metric width, accepted from 9 to 12
  localparam int METRIC_WIDTH = 12;

  // Sample, LLR and group widths
  localparam int SAMPLE_WIDTH = 8;
  localparam int LLR_WIDTH = 5;
  localparam int LLR_LIMIT = 15;
  localparam int GROUP_WIDTH = 3 * LLR_WIDTH;

  // Slice organisation
  localparam int LANES = 4;
  localparam int LANE_SAMPLES = 4;
  localparam int GROUPS = LANES * LANE_SAMPLES;
  localparam int LANE_DATA_WIDTH = LANE_SAMPLES * SAMPLE_WIDTH;
  localparam int LANE_LLR_WIDTH = LANE_SAMPLES * GROUP_WIDTH;
  localparam int BEAT_WIDTH = GROUPS * GROUP_WIDTH;

  // Frames, store slots and banks
  localparam int FRAME_BEATS = 64;
  localparam int BEAT_INDEX_WIDTH = 6;
  localparam int FRAME_WIDTH = 3;
  localparam int STORE_SLOTS = 8;
  localparam int STORE_ADDR_WIDTH = FRAME_WIDTH + BEAT_INDEX_WIDTH;
  localparam int STORE_HALVES = 2;
  localparam int STORE_HALF_WIDTH = LANE_DATA_WIDTH / STORE_HALVES;
  localparam int STORE_WORD_WIDTH = LANE_DATA_WIDTH + STORE_HALVES;
  localparam int BANKS = 4;
  localparam int BANK_SLOTS = 4;
  localparam int BANK_WORD_WIDTH = 64;
  localparam int BANK_ADDR_WIDTH = 7;

  // Output buffer and slot start rule
  localparam int BUFFER_BEATS = 18;
  localparam int START_UNSENT_LIMIT = 15;

  // Pipeline alignment, in clk edges after the issue edge
  localparam int LANE_APR_EDGE = 4;
  localparam int LANE_EXT_EDGE = 9;
  localparam int BANK_WRITE_EDGE = 13;

  // Table register widths
  localparam int SCALE_WIDTH = 8;
  localparam int PRIOR_WIDTH = 8;
  localparam int AMPLITUDES = 4;

  // Interleaver address offsets per bank
  localparam logic [5:0] BANK_OFFSET [BANKS] = '{6'd7, 6'd28, 6'd49, 6'd6};

  // Bit-reverse a beat index
  function automatic logic [5:0] reverse_beat(input logic [5:0] beat);
    for (int i = 0; i < 6; i++) begin
      reverse_beat[i] = beat[5 - i];
    end
  endfunction

  // Interleaver address A_b(t)
  function automatic logic [5:0] bank_address(input logic [1:0] bank, input logic [5:0] beat);
    bank_address = reverse_beat(beat) + BANK_OFFSET[bank];
  endfunction

  // Crossbar position of group g in cycle t
  function automatic logic [3:0] group_position(input logic [3:0] group, input logic [5:0] beat);
    group_position = group * 4'd5 + beat[3:0];
  endfunction

  // Group found at position q in cycle t
  function automatic logic [3:0] position_group(input logic [3:0] position, input logic [5:0] beat);
    logic [3:0] difference;
    difference = position - beat[3:0];
    position_group = difference * 4'd13;
  endfunction

endpackage
