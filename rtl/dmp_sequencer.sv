// Frame sequencer

module dmp_sequencer
  import dmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        port_rst,

  // Equalizer handshake
  input  logic                        eq_valid,
  input  logic                        eq_sof,
  output logic                        eq_ready,

  // Table sets
  input  logic                        configured,
  input  logic                        start_set,
  output logic                        slot_start,
  output logic [1:0]                  set_in_use,

  // Issue to the lanes
  output logic                        ctl_valid,
  output logic                        ctl_pass,
  output logic [STORE_ADDR_WIDTH-1:0] ctl_addr,
  output logic                        ctl_set,

  // Exchange control
  output logic                        rd_valid,
  output logic                        rd_half,
  output logic [BEAT_INDEX_WIDTH-1:0] rd_beat,
  output logic                        wr_valid,
  output logic                        wr_half,
  output logic [BEAT_INDEX_WIDTH-1:0] wr_beat,
  output logic [FRAME_WIDTH-1:0]      wr_frame,
  output logic                        wr_pass,
  output logic [1:0]                  apr_drop,
  input  logic [1:0]                  half_ok,
  input  logic [1:0]                  apr_full,
  input  logic [2*FRAME_WIDTH-1:0]    apr_frame,
  input  logic [1:0]                  apr_start,
  input  logic                        apr_stray,

  // Counter events
  output logic                        frame_event,
  output logic                        missed_event,
  output logic [1:0]                  discard_events,
  output logic [1:0]                  sof_error_events
);

  typedef enum logic [1:0] {
    FIRST_PASS,
    FEEDBACK_WAIT,
    FEEDBACK_RUN,
    FEEDBACK_IDLE
  } slot_state_t;

  slot_state_t                 state_q;
  logic                        eq_ready_q;
  logic                        started_q;
  logic [BEAT_INDEX_WIDTH-1:0] first_beat_q;
  logic [FRAME_WIDTH-1:0]      frame_q;
  logic                        next_half_q;
  logic [BEAT_INDEX_WIDTH-1:0] feedback_beat_q;
  logic [FRAME_WIDTH-1:0]      feedback_slot_q;
  logic                        feedback_half_q;
  logic [STORE_SLOTS-1:0]      pending_q;
  logic [STORE_SLOTS-1:0]      tag_q;
  logic [1:0]                  owned_q;
  logic [1:0]                  valid_q;
  logic                        last_start_q;
  logic                        issue_half_q;
  logic                        eq_error_q;
  logic                        start_q;
  logic                        last_q;
  logic                        decision_q;
  logic [1:0]                  belongs_q;
  logic                        final_beat_q;

  logic                        accept;
  logic                        first_issue;
  logic                        last_beat;
  logic                        feedback_issue;
  logic                        feedback_end;
  logic                        start_feedback;
  logic                        candidate_exists;
  logic                        candidate_half;
  logic [FRAME_WIDTH-1:0]      candidate_frame;
  logic [FRAME_WIDTH-1:0]      half_frame [2];
  logic [1:0]                  half_pending;
  logic [1:0]                  usable;
  logic [1:0]                  drop;
  logic [1:0]                  stale;
  logic [1:0]                  take_half;
  logic [STORE_SLOTS-1:0]      pending_next;
  logic [1:0]                  valid_next;
  logic [1:0]                  belongs_next;

  // Equalizer handshake
  assign eq_ready = eq_ready_q & ~port_rst;
  assign accept = eq_valid & eq_ready;
  assign slot_start = accept & eq_sof & ~started_q;
  assign first_issue = accept & (started_q | eq_sof);
  assign last_beat = accept & final_beat_q;

  // Feedback slot timing
  assign feedback_issue = state_q == FEEDBACK_RUN;
  assign feedback_end = (state_q == FEEDBACK_RUN || state_q == FEEDBACK_IDLE) && (&feedback_beat_q);

  // Pick the older complete a priori frame whose stored frame still waits.
  // Whether a half belongs is registered from the edge before, so that only
  // apr_full meets the decision. It is one edge late only where the half has
  // just started a frame, and such a half is never full.
  assign half_frame[0] = apr_frame[FRAME_WIDTH-1:0];
  assign half_frame[1] = apr_frame[2*FRAME_WIDTH-1:FRAME_WIDTH];
  assign half_pending[0] = pending_q[half_frame[0]];
  assign half_pending[1] = pending_q[half_frame[1]];
  assign usable = apr_full & owned_q & belongs_q;
  assign drop = apr_full & owned_q & ~belongs_q;
  assign candidate_exists = |usable;
  assign candidate_half = (&usable) ? ~last_start_q : usable[1];
  assign candidate_frame = half_frame[candidate_half];

  // Start the feedback slot from a registered half_ok only
  assign start_feedback = (state_q == FEEDBACK_WAIT && half_ok[next_half_q])
                        || (last_beat && candidate_exists && half_ok[next_half_q]);

  // A first-pass start makes a priori frames of the same number stale
  assign stale[0] = start_q & (half_frame[0] == frame_q);
  assign stale[1] = start_q & (half_frame[1] == frame_q);

  // Hand the chosen half to the feedback slot
  assign take_half[0] = decision_q & ~feedback_half_q;
  assign take_half[1] = decision_q & feedback_half_q;

  // Slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= FIRST_PASS;
      feedback_beat_q <= '0;
    end else begin
      case (state_q)
        FIRST_PASS: begin
          if (last_beat) begin
            if (!candidate_exists) begin
              state_q <= FEEDBACK_IDLE;
            end else if (half_ok[next_half_q]) begin
              state_q <= FEEDBACK_RUN;
            end else begin
              state_q <= FEEDBACK_WAIT;
            end
          end
        end
        FEEDBACK_WAIT: begin
          if (half_ok[next_half_q]) begin
            state_q <= FEEDBACK_RUN;
          end
        end
        default: begin
          feedback_beat_q <= feedback_beat_q + 1'b1;
          if (feedback_end) begin
            state_q <= FIRST_PASS;
          end
        end
      endcase
    end
  end

  // Equalizer ready, raised only when a first-pass slot may start
  always_ff @(posedge clk) begin
    if (rst) begin
      eq_ready_q <= 1'b0;
    end else if (state_q == FIRST_PASS) begin
      if (started_q) begin
        eq_ready_q <= ~last_beat;
      end else begin
        eq_ready_q <= slot_start | (configured & half_ok[next_half_q]);
      end
    end else begin
      eq_ready_q <= feedback_end & configured & half_ok[next_half_q];
    end
  end

  // First-pass beat counter
  always_ff @(posedge clk) begin
    if (rst) begin
      started_q <= 1'b0;
      first_beat_q <= '0;
    end else begin
      if (slot_start) begin
        started_q <= 1'b1;
      end else if (last_beat) begin
        started_q <= 1'b0;
      end
      if (first_issue) begin
        first_beat_q <= first_beat_q + 1'b1;
      end
    end
  end

  // Register the last-beat flag, so that eq_valid only meets a few gates on
  // its way to the sequencer's registers
  always_ff @(posedge clk) begin
    if (rst) begin
      final_beat_q <= 1'b0;
    end else begin
      final_beat_q <= first_issue ? (first_beat_q == BEAT_INDEX_WIDTH'(FRAME_BEATS - 2)) : (&first_beat_q);
    end
  end

  // Apply the bookkeeping of a slot start or end one edge later, to keep
  // the port paths short. Nothing reads it earlier than that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      last_q <= 1'b0;
      decision_q <= 1'b0;
    end else begin
      start_q <= slot_start;
      last_q <= last_beat;
      decision_q <= last_beat & candidate_exists;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_q <= '0;
    end else if (last_q) begin
      frame_q <= frame_q + 1'b1;
    end
  end

  // Interleaver halves alternate between issuing slots
  always_ff @(posedge clk) begin
    if (rst) begin
      next_half_q <= 1'b0;
    end else if (slot_start | start_feedback) begin
      next_half_q <= ~next_half_q;
    end
  end

  // Follow the candidate until the decision, then hold it
  always_ff @(posedge clk) begin
    if (rst) begin
      feedback_half_q <= 1'b0;
      feedback_slot_q <= '0;
    end else if (state_q == FIRST_PASS) begin
      feedback_half_q <= candidate_half;
      feedback_slot_q <= candidate_frame;
    end
  end

  // Store slots waiting for their feedback pass, and their table sets
  always_comb begin
    pending_next = pending_q;
    if (start_q) begin
      pending_next[frame_q] = 1'b1;
    end else if (feedback_issue & feedback_end) begin
      pending_next[feedback_slot_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
    end else begin
      pending_q <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_q <= '0;
    end else if (start_q) begin
      tag_q[frame_q] <= ctl_set;
    end
  end

  assign set_in_use[0] = |(pending_q & ~tag_q);
  assign set_in_use[1] = |(pending_q & tag_q);

  // Track the de-interleaver halves from their start pulses
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      valid_next[half] = valid_q[half];
      if (apr_start[half]) begin
        valid_next[half] = half_pending[half] & ~stale[half];
      end else if (stale[half]) begin
        valid_next[half] = 1'b0;
      end
      belongs_next[half] = valid_next[half] & pending_next[half_frame[half]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owned_q <= '0;
      valid_q <= '0;
      belongs_q <= '0;
      last_start_q <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (apr_start[half]) begin
          owned_q[half] <= 1'b1;
        end else if (drop[half] | take_half[half]) begin
          owned_q[half] <= 1'b0;
        end
      end
      valid_q <= valid_next;
      belongs_q <= belongs_next;
      if (apr_start[1]) begin
        last_start_q <= 1'b1;
      end else if (apr_start[0]) begin
        last_start_q <= 1'b0;
      end
    end
  end

  // Free a complete half that belongs to no waiting frame
  always_ff @(posedge clk) begin
    if (rst) begin
      apr_drop <= '0;
    end else begin
      apr_drop <= drop;
    end
  end

  // Issue register, edge 0
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      ctl_valid <= first_issue | feedback_issue;
      rd_valid <= feedback_issue;
    end
  end

  // Load the issue data in every cycle, so only the valid waits for the port
  always_ff @(posedge clk) begin
    if (feedback_issue) begin
      ctl_pass <= 1'b1;
      ctl_addr <= {feedback_slot_q, feedback_beat_q};
      ctl_set <= tag_q[feedback_slot_q];
      issue_half_q <= ~next_half_q;
    end else begin
      ctl_pass <= 1'b0;
      ctl_addr <= {frame_q, first_beat_q};
      ctl_set <= started_q ? ctl_set : start_set;
      issue_half_q <= next_half_q ^ started_q;
    end
  end

  assign rd_half = feedback_half_q;
  assign rd_beat = ctl_addr[BEAT_INDEX_WIDTH-1:0];

  // Write control, edge 9
  dmp_delay_line #(
    .WIDTH  (STORE_ADDR_WIDTH + 2),
    .STAGES (LANE_EXT_EDGE)
  ) u_write_delay (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (ctl_valid),
    .in_data   ({issue_half_q, ctl_pass, ctl_addr}),
    .out_valid (wr_valid),
    .out_data  ({wr_half, wr_pass, wr_frame, wr_beat})
  );

  // Counter events, registered to keep the port paths short
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_event <= 1'b0;
      missed_event <= 1'b0;
      eq_error_q <= 1'b0;
      discard_events <= '0;
      sof_error_events <= '0;
    end else begin
      frame_event <= start_q;
      missed_event <= start_q & pending_q[frame_q];
      eq_error_q <= accept & (started_q ~^ eq_sof);
      discard_events <= {1'b0, drop[0]} + {1'b0, drop[1]};
      sof_error_events <= {1'b0, eq_error_q} + {1'b0, apr_stray};
    end
  end

endmodule
