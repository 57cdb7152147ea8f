// Engine against its copy with the first tag stage's valid left out of the reset, from one state.
module engine_miter
  import hawfinch_pkg::*;
(
  input logic             adp_clk,
  input logic             adp_srst_n,
  input logic             adp_clear,
  input logic             engine_cmd_valid,
  input logic [31:0]      engine_cmd,
  input logic             capture_owned,
  input logic [13:0]      capture_status,
  input logic [4:0][63:0] capture_read_data,
  input logic             update_ready,
  input logic             frame_done
);

  // The engine's state_t and op_t codes
  localparam int SIZE = FIT_SIZE;
  localparam logic [3:0] INIT     = 4'd0;
  localparam logic [3:0] STEP     = 4'd6;
  localparam logic [3:0] OP_ALPHA = 4'd0;

  // RESET LENGTH
  // Every reset lasts two clk_adp cycles or more, one that starts in the first cycle included.
  logic       started = 1'b0;
  logic [1:0] low_run = 2'd0;            // low cycles just before this one, up to 2

  always_ff @(posedge adp_clk) begin
    started <= 1'b1;
    if (adp_srst_n)
      low_run <= 2'd0;
    else if (low_run != 2'd2)
      low_run <= low_run + 2'd1;
  end

  always_comb
    if (low_run == 2'd1)
      assume (!adp_srst_n);

  // PAIR
  // The pair compares every output, every input of the memories, multiplier and reciprocal,
  // and every register. Their outputs are shared free inputs.
  logic [3:0]      state;
  logic [8:0]      cycle;
  logic [1:6][3:0] tag_op;
  logic [1:6]      reset_valid;
  logic [1:6]      held_valid;
  logic [41:0]     reset_alpha;
  logic [41:0]     held_alpha;

  engine_pair u_pair (
    .in_adp_clk            (adp_clk),
    .in_adp_srst_n         (adp_srst_n),
    .in_adp_clear          (adp_clear),
    .in_engine_cmd_valid   (engine_cmd_valid),
    .in_engine_cmd         (engine_cmd),
    .in_capture_owned      (capture_owned),
    .in_capture_status     (capture_status),
    .in_capture_read_data  (capture_read_data),
    .in_update_ready       (update_ready),
    .in_frame_done         (frame_done),
    .first_cycle           (!started),
    .gold_state            (state),
    .gold_cycle            (cycle),
    .gold_tag_op           (tag_op),
    .gold_tag_valid        (reset_valid),
    .gate_tag_valid        (held_valid),
    .gold_alpha            (reset_alpha),
    .gate_alpha            (held_alpha)
  );

  // WHAT MAY DIFFER
  // Only the held copy's tag can be valid alone. It is the first stage's at the end of a reset
  // and moves on through INIT, carrying OP_ALPHA unless the reset goes on.
  always_comb begin
    assert (low_run == 2'd0 || (state == INIT && cycle == 9'd0));
    assert (reset_valid[1] == held_valid[1]
            || (held_valid[1] && state == INIT && cycle == 9'd0 && (tag_op[1] == OP_ALPHA || low_run == 2'd1)));
    for (int stage = 2; stage <= 6; stage++)
      assert (reset_valid[stage] == held_valid[stage]
              || (held_valid[stage] && state == INIT && cycle == 9'(stage - 1) && tag_op[stage] == OP_ALPHA));

    // alpha may differ only outside the cycles from its clear to its use
    assert (reset_alpha == held_alpha || !(state == STEP && cycle >= 9'd1 && cycle <= 9'(SIZE + 5)));
  end

endmodule
