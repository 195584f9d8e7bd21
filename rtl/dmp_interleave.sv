// Interleaver

module dmp_interleave
  import dmp_pkg::*;
#(
  parameter int FREE_WIDTH = $clog2(BUFFER_BEATS + 1)
) (
  input  logic                        clk,
  input  logic                        test_enable,
  input  logic                        rst,

  // Lane groups and write control, edge 9
  input  logic [BEAT_WIDTH-1:0]       lane_ext_data,
  input  logic                        wr_valid,
  input  logic                        wr_half,
  input  logic [BEAT_INDEX_WIDTH-1:0] wr_beat,
  input  logic [FRAME_WIDTH-1:0]      wr_frame,
  input  logic                        wr_pass,

  // Output buffer
  input  logic [FREE_WIDTH-1:0]       buffer_free,
  output logic                        read_issue,
  output logic                        fill_valid,
  output logic                        fill_sof,
  output logic                        fill_pass,
  output logic [FRAME_WIDTH-1:0]      fill_frame,
  output logic [BEAT_WIDTH-1:0]       fill_data,

  // Slot start rule
  output logic [1:0]                  half_ok
);

  localparam int BANK_DATA_WIDTH = BANK_SLOTS * GROUP_WIDTH;
  localparam int UNSENT_WIDTH = BEAT_INDEX_WIDTH + 1;
  localparam logic [BEAT_INDEX_WIDTH-1:0] LAST_BEAT = BEAT_INDEX_WIDTH'(FRAME_BEATS - 1);

  // Input register, edge 10
  logic                        input_valid;
  logic                        input_half;
  logic [BEAT_INDEX_WIDTH-1:0] input_beat;
  logic [FRAME_WIDTH-1:0]      input_frame;
  logic                        input_pass;
  logic [GROUP_WIDTH-1:0]      input_group [GROUPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_half <= wr_half;
    input_beat <= wr_beat;
    input_frame <= wr_frame;
    input_pass <= wr_pass;
    for (int group = 0; group < GROUPS; group++) begin
      input_group[group] <= lane_ext_data[group*GROUP_WIDTH +: GROUP_WIDTH];
    end
  end

  // Write crossbar stage 1, rotate by beat[1:0]
  logic [GROUP_WIDTH-1:0] fine_next [GROUPS];

  always_comb begin
    for (int position = 0; position < GROUPS; position++) begin
      fine_next[position] = input_group[position_group(4'(position), '0)];
      for (int shift = 1; shift < 4; shift++) begin
        if (input_beat[1:0] == 2'(shift)) begin
          fine_next[position] = input_group[position_group(4'(position), BEAT_INDEX_WIDTH'(shift))];
        end
      end
    end
  end

  logic                        fine_valid;
  logic                        fine_half;
  logic [BEAT_INDEX_WIDTH-1:0] fine_beat;
  logic [FRAME_WIDTH-1:0]      fine_frame;
  logic                        fine_pass;
  logic [GROUP_WIDTH-1:0]      fine_group [GROUPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      fine_valid <= 1'b0;
    end else begin
      fine_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    fine_half <= input_half;
    fine_beat <= input_beat;
    fine_frame <= input_frame;
    fine_pass <= input_pass;
    fine_group <= fine_next;
  end

  // Write crossbar stage 2, rotate by 4 * beat[3:2]
  logic [GROUP_WIDTH-1:0] coarse_next [GROUPS];

  always_comb begin
    for (int position = 0; position < GROUPS; position++) begin
      coarse_next[position] = fine_group[position];
      for (int shift = 1; shift < 4; shift++) begin
        if (fine_beat[3:2] == 2'(shift)) begin
          coarse_next[position] = fine_group[(position + GROUPS - 4 * shift) % GROUPS];
        end
      end
    end
  end

  logic                         write_valid;
  logic                         write_half;
  logic                         write_last;
  logic [FRAME_WIDTH-1:0]       write_frame;
  logic                         write_pass;
  logic [BANK_ADDR_WIDTH-1:0]   write_address [BANKS];
  logic [GROUP_WIDTH-1:0]       write_group [GROUPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fine_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_half <= fine_half;
    write_last <= fine_beat == LAST_BEAT;
    write_frame <= fine_frame;
    write_pass <= fine_pass;
    write_group <= coarse_next;
    for (int bank = 0; bank < BANKS; bank++) begin
      write_address[bank] <= {fine_half, bank_address(2'(bank), fine_beat)};
    end
  end

  // Fill and read-out state of each half
  logic [1:0]                  half_writing;
  logic [1:0]                  half_full;
  logic [FRAME_WIDTH-1:0]      half_frame [2];
  logic [1:0]                  half_pass;
  logic                        read_half;
  logic [BEAT_INDEX_WIDTH-1:0] read_address;

  assign read_issue = half_full[read_half] & (buffer_free != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      half_writing <= '0;
      half_full <= '0;
      read_half <= 1'b0;
      read_address <= '0;
    end else begin
      if (write_valid) begin
        half_writing[write_half] <= ~write_last;
      end
      if (write_valid & write_last) begin
        half_full[write_half] <= 1'b1;
      end
      if (read_issue) begin
        read_address <= read_address + 1'b1;
      end
      if (read_issue & (read_address == LAST_BEAT)) begin
        half_full[read_half] <= 1'b0;
        read_half <= ~read_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid & write_last) begin
      half_frame[write_half] <= write_frame;
      half_pass[write_half] <= write_pass;
    end
  end

  // Banks, write at edge 13
  logic [BANK_DATA_WIDTH-1:0] bank_write_data [BANKS];
  logic [BANK_DATA_WIDTH-1:0] bank_read_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    for (genvar slot = 0; slot < BANK_SLOTS; slot++) begin : gen_slot
      assign bank_write_data[bank][slot*GROUP_WIDTH +: GROUP_WIDTH] = write_group[bank*BANK_SLOTS + slot];
    end

    dmp_bank u_bank (
      .clk           (clk),
      .test_enable   (test_enable),
      .read_enable   (read_issue),
      .read_address  ({read_half, read_address}),
      .read_data     (bank_read_data[bank]),
      .write_enable  (write_valid),
      .write_address (write_address[bank]),
      .write_data    (bank_write_data[bank])
    );

    assign fill_data[bank*BANK_DATA_WIDTH +: BANK_DATA_WIDTH] = bank_read_data[bank];
  end

  // Read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    fill_sof <= read_address == '0;
    fill_pass <= half_pass[read_half];
    fill_frame <= half_frame[read_half];
  end

  // Unsent beats of each half
  logic [UNSENT_WIDTH-1:0] unsent [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (half_writing[half]) begin
        unsent[half] = UNSENT_WIDTH'(FRAME_BEATS);
      end else if (half_full[half] & (read_half == 1'(half))) begin
        unsent[half] = UNSENT_WIDTH'(FRAME_BEATS) - UNSENT_WIDTH'(read_address);
      end else if (half_full[half]) begin
        unsent[half] = UNSENT_WIDTH'(FRAME_BEATS);
      end else begin
        unsent[half] = '0;
      end
    end
  end

  // Slot start rule
  always_ff @(posedge clk) begin
    if (rst) begin
      half_ok <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        half_ok[half] <= (unsent[half] <= UNSENT_WIDTH'(START_UNSENT_LIMIT)) & (unsent[half] <= UNSENT_WIDTH'(buffer_free));
      end
    end
  end

endmodule
