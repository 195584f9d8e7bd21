// De-interleaver

module dmp_deinterleave
  import dmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        test_enable,
  input  logic                        rst,
  input  logic                        core_rst,

  // Decoder a priori input
  input  logic                        dec_apr_valid,
  output logic                        dec_apr_ready,
  input  logic                        dec_apr_sof,
  input  logic [FRAME_WIDTH-1:0]      dec_apr_frame,
  input  logic [BEAT_WIDTH-1:0]       dec_apr_data,

  // Feedback read control, edge 0
  input  logic                        rd_valid,
  input  logic                        rd_half,
  input  logic [BEAT_INDEX_WIDTH-1:0] rd_beat,

  // Sequencer status
  input  logic [1:0]                  apr_drop,
  output logic [1:0]                  apr_full,
  output logic [2*FRAME_WIDTH-1:0]    apr_frame,
  output logic [1:0]                  apr_start,
  output logic                        apr_stray,

  // Lane a priori groups, edge 3
  output logic [BEAT_WIDTH-1:0]       lane_apr_data
);

  localparam int BANK_DATA_WIDTH = BANK_SLOTS * GROUP_WIDTH;
  localparam logic [BEAT_INDEX_WIDTH-1:0] LAST_BEAT = BEAT_INDEX_WIDTH'(FRAME_BEATS - 1);

  // Feedback read register, edge 1
  logic                        read_valid;
  logic                        read_half;
  logic [BEAT_INDEX_WIDTH-1:0] read_beat;
  logic                        read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= rd_half;
    read_beat <= rd_beat;
  end

  assign read_done = read_valid & (read_beat == LAST_BEAT);

  // Frame reception
  logic                        ready;
  logic                        accept;
  logic                        receiving;
  logic                        receive_half;
  logic [BEAT_INDEX_WIDTH-1:0] receive_beat;
  logic                        frame_start;
  logic                        frame_beat;
  logic                        frame_last;
  logic                        start_half;
  logic [1:0]                  full_next;
  logic                        receiving_next;
  logic                        receive_half_next;
  logic [1:0]                  free_next;

  assign dec_apr_ready = ready & ~core_rst;
  assign accept = dec_apr_valid & dec_apr_ready;

  // Start a frame in half 0 unless that half is full
  assign start_half = apr_full[0];
  assign frame_start = accept & ~receiving & dec_apr_sof;
  assign frame_beat = frame_start | (accept & receiving);
  assign frame_last = accept & receiving & (receive_beat == LAST_BEAT);

  assign receiving_next = frame_start | (receiving & ~frame_last);
  assign receive_half_next = frame_start ? start_half : receive_half;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      full_next[half] = apr_full[half] & ~apr_drop[half] & ~(read_done & (read_half == 1'(half)));
      if (frame_last & (receive_half == 1'(half))) begin
        full_next[half] = 1'b1;
      end
      free_next[half] = ~full_next[half] & ~(receiving_next & (receive_half_next == 1'(half)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      receiving <= 1'b0;
      receive_half <= 1'b0;
      receive_beat <= '0;
      apr_full <= '0;
      apr_start <= '0;
      apr_stray <= 1'b0;
    end else begin
      ready <= receiving_next | (free_next != '0);
      receiving <= receiving_next;
      receive_half <= receive_half_next;
      apr_full <= full_next;
      if (frame_beat) begin
        receive_beat <= receive_beat + 1'b1;
      end
      apr_start <= {frame_start & start_half, frame_start & ~start_half};
      apr_stray <= accept & (receiving == dec_apr_sof);
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (frame_start & (start_half == 1'(half))) begin
        apr_frame[half*FRAME_WIDTH +: FRAME_WIDTH] <= dec_apr_frame;
      end
    end
  end

  // Write register
  logic                        write_valid;
  logic [BANK_ADDR_WIDTH-1:0]  write_address;
  logic [BEAT_WIDTH-1:0]       write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= frame_beat;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {receive_half_next, receive_beat};
    write_data <= dec_apr_data;
  end

  // Banks, feedback read at edge 2
  logic [BANK_DATA_WIDTH-1:0] bank_read_data [BANKS];
  logic [GROUP_WIDTH-1:0]     position_data [GROUPS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    dmp_bank u_bank (
      .clk           (clk),
      .test_enable   (test_enable),
      .read_enable   (read_valid),
      .read_address  ({read_half, bank_address(2'(bank), read_beat)}),
      .read_data     (bank_read_data[bank]),
      .write_enable  (write_valid),
      .write_address (write_address),
      .write_data    (write_data[bank*BANK_DATA_WIDTH +: BANK_DATA_WIDTH])
    );

    for (genvar slot = 0; slot < BANK_SLOTS; slot++) begin : gen_slot
      assign position_data[bank*BANK_SLOTS + slot] = bank_read_data[bank][slot*GROUP_WIDTH +: GROUP_WIDTH];
    end
  end

  // Decode the crossbar select ahead of the bank data
  logic [GROUPS-1:0] beat_select;

  always_ff @(posedge clk) begin
    for (int position = 0; position < GROUPS; position++) begin
      beat_select[position] <= read_beat[3:0] == 4'(position);
    end
  end

  // Read crossbar and lane register, edge 3
  logic [GROUP_WIDTH-1:0] lane_group [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      lane_group[group] = '0;
      for (int position = 0; position < GROUPS; position++) begin
        if (beat_select[(position - 5 * group) & (GROUPS - 1)]) begin
          lane_group[group] = lane_group[group] | position_data[position];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      lane_apr_data[group*GROUP_WIDTH +: GROUP_WIDTH] <= lane_group[group];
    end
  end

endmodule
