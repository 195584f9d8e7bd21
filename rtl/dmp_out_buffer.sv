// Extrinsic output buffer

module dmp_out_buffer
  import dmp_pkg::*;
#(
  parameter int FREE_WIDTH = $clog2(BUFFER_BEATS + 1)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   core_rst,
  input  logic                   test_enable,

  // Read-out of the interleaver
  input  logic                   read_issue,
  input  logic                   fill_valid,
  input  logic                   fill_sof,
  input  logic                   fill_pass,
  input  logic [FRAME_WIDTH-1:0] fill_frame,
  input  logic [BEAT_WIDTH-1:0]  fill_data,
  output logic [FREE_WIDTH-1:0]  buffer_free,

  // Decoder extrinsic output
  output logic                   dec_ext_valid,
  input  logic                   dec_ext_ready,
  output logic                   dec_ext_sof,
  output logic                   dec_ext_pass,
  output logic [FRAME_WIDTH-1:0] dec_ext_frame,
  output logic [BEAT_WIDTH-1:0]  dec_ext_data
);

  // The output register is one of the buffer's beats
  localparam int ENTRIES = BUFFER_BEATS - 1;
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam int WORD_WIDTH = BEAT_WIDTH + FRAME_WIDTH + 2;

  logic                   transfer;
  logic                   out_valid;
  logic                   out_load;
  logic [COUNT_WIDTH-1:0] stored;
  logic [ENTRIES-1:0]     write_select;
  logic [ENTRIES-1:0]     read_select;
  logic [WORD_WIDTH-1:0]  fill_word;
  logic [WORD_WIDTH-1:0]  entry [ENTRIES];
  logic [WORD_WIDTH-1:0]  head;
  logic                   out_sof;
  logic                   out_pass;
  logic [FRAME_WIDTH-1:0] out_frame;
  logic [BEAT_WIDTH-1:0]  out_data;

  assign transfer = dec_ext_valid & dec_ext_ready;
  assign out_load = (stored != '0) & (~out_valid | transfer);
  assign fill_word = {fill_sof, fill_pass, fill_frame, fill_data};

  // Count free beats, reads in flight included
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_free <= FREE_WIDTH'(BUFFER_BEATS);
    end else if (read_issue & ~transfer) begin
      buffer_free <= buffer_free - 1'b1;
    end else if (transfer & ~read_issue) begin
      buffer_free <= buffer_free + 1'b1;
    end
  end

  // Count stored entries
  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
    end else if (fill_valid & ~out_load) begin
      stored <= stored + 1'b1;
    end else if (out_load & ~fill_valid) begin
      stored <= stored - 1'b1;
    end
  end

  // Advance the entry pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
    end else begin
      if (fill_valid) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (out_load) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
    end
  end

  // Entries, each on its own gated clock
  for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
    logic                  entry_clk;
    logic [WORD_WIDTH-1:0] word;

    dmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid & write_select[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= fill_word;
    end

    assign entry[index] = word;
  end

  // Select the oldest entry
  always_comb begin
    head = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      head = head | ({WORD_WIDTH{read_select[index]}} & entry[index]);
    end
  end

  // Output register
  logic out_clk;

  dmp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= head[BEAT_WIDTH-1:0];
  end

  // Clear the beat's flags when it leaves, so the ports need only the reset gate
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_pass <= 1'b0;
      out_frame <= '0;
    end else if (out_load) begin
      out_valid <= 1'b1;
      {out_sof, out_pass, out_frame} <= head[WORD_WIDTH-1:BEAT_WIDTH];
    end else if (transfer) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_pass <= 1'b0;
      out_frame <= '0;
    end
  end

  // Close the port during a core reset
  assign dec_ext_valid = out_valid & ~core_rst;
  assign dec_ext_sof = out_sof & ~core_rst;
  assign dec_ext_pass = out_pass & ~core_rst;
  assign dec_ext_frame = out_frame & {FRAME_WIDTH{~core_rst}};
  assign dec_ext_data = out_data;

endmodule
