// Handshake to bank write latency

`timescale 1ns/1ps

module latency_tb;
  import dmp_model::*;

  // Edges from a beat's handshake to its bank writes
  localparam int LATENCY_LIMIT = 15;

  // A write this much later is still matched, so that a late beat is told apart from a lost one
  localparam int MATCH_WINDOW = 40;

  // The slice's own bench drives the sustained run and plays the decoder
  dmp_slice_tb bench ();

  typedef struct {
    longint cycle;
    int frame;
    logic [5:0] beat;
    llr_beat_t llrs;
    bit [3:0] written;
    int latest;
  } pending_t;

  pending_t pending [$];
  longint cycle;
  bit in_slot;
  int beat_count;
  int frame_count;
  int accepted;
  int discarded;
  int checked;
  int late;
  int missing;
  int wrong_data;
  int unmatched;
  int feedback_issues;
  int worst;
  int best = 1000;
  int histogram [int];

  // Bank write pins of the interleaver
  logic [3:0] write_enable;
  logic [6:0] write_address [4];
  logic [63:0] write_data [4];

  assign write_enable[0] = bench.dut.u_exchange.u_interleave.gen_bank[0].u_bank.u_regfile.wen_in;
  assign write_enable[1] = bench.dut.u_exchange.u_interleave.gen_bank[1].u_bank.u_regfile.wen_in;
  assign write_enable[2] = bench.dut.u_exchange.u_interleave.gen_bank[2].u_bank.u_regfile.wen_in;
  assign write_enable[3] = bench.dut.u_exchange.u_interleave.gen_bank[3].u_bank.u_regfile.wen_in;
  assign write_address[0] = bench.dut.u_exchange.u_interleave.gen_bank[0].u_bank.u_regfile.waddr_in;
  assign write_address[1] = bench.dut.u_exchange.u_interleave.gen_bank[1].u_bank.u_regfile.waddr_in;
  assign write_address[2] = bench.dut.u_exchange.u_interleave.gen_bank[2].u_bank.u_regfile.waddr_in;
  assign write_address[3] = bench.dut.u_exchange.u_interleave.gen_bank[3].u_bank.u_regfile.waddr_in;
  assign write_data[0] = bench.dut.u_exchange.u_interleave.gen_bank[0].u_bank.u_regfile.wdata_in;
  assign write_data[1] = bench.dut.u_exchange.u_interleave.gen_bank[1].u_bank.u_regfile.wdata_in;
  assign write_data[2] = bench.dut.u_exchange.u_interleave.gen_bank[2].u_bank.u_regfile.wdata_in;
  assign write_data[3] = bench.dut.u_exchange.u_interleave.gen_bank[3].u_bank.u_regfile.wdata_in;

  // Match a bank write to the oldest beat that still waits for that bank at that address
  function automatic void take_write(int bank);
    for (int index = 0; index < pending.size(); index++) begin
      if (!pending[index].written[bank] && address_of(bank, pending[index].beat) == write_address[bank][5:0]) begin
        int latency;
        latency = int'(cycle - pending[index].cycle);
        for (int slot = 0; slot < 4; slot++) begin
          int group;
          group = (13 * (4 * bank + slot - int'(pending[index].beat[3:0]))) % 16;
          if (group < 0) group += 16;
          if (write_data[bank][15*slot +: 15] !== pending[index].llrs[15*group +: 15]) begin
            wrong_data++;
            if (wrong_data <= 5) begin
              $display("latency: FAIL frame %0d beat %0d bank %0d slot %0d holds %h, the model gives %h",
                       pending[index].frame, pending[index].beat, bank, slot, write_data[bank][15*slot +: 15],
                       pending[index].llrs[15*group +: 15]);
            end
          end
        end
        pending[index].written[bank] = 1'b1;
        if (latency > pending[index].latest) pending[index].latest = latency;
        return;
      end
    end
    unmatched++;
  endfunction

  // Close a beat once all four banks are written, or once its window has passed
  function automatic void close_beats();
    while (pending.size() > 0 && (pending[0].written == 4'hf || cycle - pending[0].cycle > MATCH_WINDOW)) begin
      pending_t beat;
      beat = pending.pop_front();
      if (beat.written != 4'hf) begin
        missing++;
        if (missing <= 5) begin
          $display("latency: FAIL frame %0d beat %0d, handshake at cycle %0d, banks %b never written", beat.frame,
                   beat.beat, beat.cycle, ~beat.written);
        end
      end else begin
        checked++;
        histogram[beat.latest]++;
        if (beat.latest > worst) worst = beat.latest;
        if (beat.latest < best) best = beat.latest;
        if (beat.latest > LATENCY_LIMIT) begin
          late++;
          if (late <= 5) begin
            $display("latency: FAIL frame %0d beat %0d written %0d cycles after its handshake at cycle %0d",
                     beat.frame, beat.beat, beat.latest, beat.cycle);
          end
        end
      end
    end
  endfunction

  // Record handshakes and bank writes at every core edge, from the values before the edge
  always @(posedge bench.clk) begin
    cycle++;
    if (bench.rst_n !== 1'b1) begin
      in_slot = 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (write_enable[bank] === 1'b1) take_write(bank);
      end
      if (bench.dut.rd_valid === 1'b1) feedback_issues++;
      if (bench.eq_valid === 1'b1 && bench.eq_ready === 1'b1) begin
        if (!in_slot && bench.eq_sof !== 1'b1) begin
          discarded++;
        end else begin
          pending_t beat;
          if (!in_slot) begin
            in_slot = 1'b1;
            beat_count = 0;
            frame_count++;
          end
          beat.cycle = cycle;
          beat.frame = frame_count;
          beat.beat = 6'(beat_count);
          beat.llrs = demap_beat(bench.eq_data, '0, DEFAULT_TABLES);
          beat.written = '0;
          beat.latest = 0;
          pending.push_back(beat);
          accepted++;
          beat_count++;
          if (beat_count == FRAME_BEATS) in_slot = 1'b0;
        end
      end
    end
    close_beats();
  end

  final begin
    cycle += MATCH_WINDOW + 1;
    close_beats();
    $display("latency: %0d beats accepted in %0d frames, %0d discarded before a start of frame", accepted,
             frame_count, discarded);
    foreach (histogram[latency]) begin
      $display("latency: %0d beats written %0d cycles after their handshake", histogram[latency], latency);
    end
    $display("latency: %0d bank writes of %0d feedback issues, which have no handshake", unmatched, feedback_issues);
    if (unmatched != 4 * feedback_issues) begin
      $display("latency: FAIL %0d bank writes match no handshake, %0d expected from the feedback issues", unmatched,
               4 * feedback_issues);
    end
    if (checked == 0 || accepted < 64 * 8) begin
      $display("latency: FAIL only %0d beats checked, the run is too short to be sustained", checked);
    end else if (late == 0 && missing == 0 && wrong_data == 0 && unmatched == 4 * feedback_issues) begin
      $display("latency: PASS %0d beats written %0d to %0d cycles after their handshake (limit %0d)", checked, best,
               worst, LATENCY_LIMIT);
    end else begin
      $display("latency: FAIL %0d late, %0d never written, %0d with wrong data, worst %0d cycles (limit %0d)", late,
               missing, wrong_data, worst, LATENCY_LIMIT);
    end
  end

endmodule
