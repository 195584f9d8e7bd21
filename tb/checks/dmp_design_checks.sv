// Design checks

// Held data stays put while the other side may take it, sampled on the loading side's clock. A request that
// has fallen may still be in the synchronizer's first stage and be taken after that, so the stage counts too.
// A side in reset takes nothing, and its minimum reset outlasts the other side's reload.
module dmp_held_data_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             taker_reset,
  input logic [WIDTH-1:0] held,
  input logic             request_entering,
  input logic             request_seen,
  input logic             ack
);

  assert property (@(posedge clk)
                   taker_reset !== 1'b1 && (request_entering === 1'b1 || request_seen === 1'b1 || ack === 1'b1) |=>
                   held === $past(held))
    else dmp_slice_tb.fail($sformatf("%m: held data changed while the other side may take it (request or acknowledge high)"));

endmodule

// The bench's own files may not reach inside the design, so the binds live here
bind dmp_status_cdc dmp_held_data_check #(.WIDTH(WIDTH)) u_held_check (
  .clk              (clk),
  .taker_reset      (apb_rst),
  .held             (held_q),
  .request_entering (u_request_sync.first_stage),
  .request_seen     (request_seen),
  .ack              (ack_q)
);

bind dmp_cfg_cdc dmp_held_data_check #(.WIDTH(66)) u_held_check (
  .clk              (pclk),
  .taker_reset      (1'b0),
  .held             (cfg_data),
  .request_entering (u_request_sync.first_stage),
  .request_seen     (cfg_request),
  .ack              (cfg_ack)
);

// The pick reads whether a half belongs from a register of the edge before. That equals the half's state at
// its own edge wherever the half is full, because a half that starts a frame is never full.
module dmp_pick_check
  import dmp_pkg::*;
(
  input logic                     clk,
  input logic                     rst,
  input logic [1:0]               apr_full,
  input logic [1:0]               apr_start,
  input logic [2*FRAME_WIDTH-1:0] apr_frame,
  input logic [1:0]               valid,
  input logic [STORE_SLOTS-1:0]   pending,
  input logic [1:0]               belongs
);

  for (genvar half = 0; half < 2; half++) begin : gen_half
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     apr_start[half] |-> !apr_full[half])
      else dmp_slice_tb.fail($sformatf("%m: half %0d starts a frame while full", half));

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     apr_full[half] |->
                     belongs[half] == (valid[half] & pending[apr_frame[half*FRAME_WIDTH +: FRAME_WIDTH]]))
      else dmp_slice_tb.fail($sformatf("%m: half %0d is full and its registered membership differs from its own", half));
  end

endmodule

bind dmp_sequencer dmp_pick_check u_pick_check (
  .clk       (clk),
  .rst       (rst),
  .apr_full  (apr_full),
  .apr_start (apr_start),
  .apr_frame (apr_frame),
  .valid     (valid_q),
  .pending   (pending_q),
  .belongs   (belongs_q)
);

// A set's self-test request is cleared at the edge that issues the first beat of the first frame whose first
// pass uses it, the edge at which each lane takes the request into that frame (specification, Store parity and
// erasure). A load of the set at that edge writes a new request and is left out.
module dmp_invert_clear_check
  import dmp_pkg::*;
(
  input logic                        clk,
  input logic                        rst,
  input logic                        issue_valid,
  input logic                        issue_pass,
  input logic [STORE_ADDR_WIDTH-1:0] issue_addr,
  input logic                        issue_set,
  input logic [1:0]                  load,
  input logic [1:0]                  invert
);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   issue_valid && !issue_pass && issue_addr[BEAT_INDEX_WIDTH-1:0] == '0 && !load[issue_set] |=>
                   !invert[$past(issue_set)])
    else dmp_slice_tb.fail($sformatf("%m: INVERT of set %0d still set after the first beat of its first frame",
                                     $past(issue_set)));

endmodule

bind dmp_slice dmp_invert_clear_check u_invert_clear_check (
  .clk         (clk),
  .rst         (core_logic_rst),
  .issue_valid (ctl_valid),
  .issue_pass  (ctl_pass),
  .issue_addr  (ctl_addr),
  .issue_set   (ctl_set),
  .load        (u_tables.load),
  .invert      (u_tables.invert_q)
);
