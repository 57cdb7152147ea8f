// Properties that make the priming clear of an update's real correction redundant.
module engine_clear #(
  parameter int SIZE = 1,
  parameter int TRIANGLE = 1,
  parameter int PASS_FRAMES = 1,
  parameter int PASS_START = 0,
  parameter int GAIN_START = 0
) (
  input logic       clk,
  input logic       srst_n,
  input logic       in_prime,            // state == PRIME
  input logic       in_step,             // state == STEP
  input logic       priming,
  input logic [8:0] cycle,
  input logic [3:0] order_row,
  input logic [3:0] order_column,
  input logic [6:0] order_address,
  input logic [6:0] pass_frame,
  input logic [1:0] pass_slot,
  input logic       update_issued,       // issue_op == OP_UPDATE
  input logic [3:0] issue_row,
  input logic [6:1] gain_tag,            // tag_valid[k] && tag_op[k] == OP_GAIN
  input logic       gain_at_stage_2,     // tag_op[2] == OP_GAIN
  input logic       update_at_stage_2,   // tag_op[2] == OP_UPDATE
  input logic signed [17:0] kalman_real [SIZE],
  input logic signed [17:0] kalman_imag [SIZE],
  input logic       b_zero,              // the multiplier's b operand is zero
  input logic       correction_clear
);

  // START
  // Eight cycles of reset flush the tag pipeline from any start state.
  logic [3:0] age = 4'd0;
  logic [3:1] b_zero_tag;                // b_zero of the products in tag stages 1 to 3
  logic       kalman_zero;

  always_comb begin
    kalman_zero = 1'b1;
    for (int index = 0; index < SIZE; index++)
      kalman_zero &= kalman_real[index] == 18'sd0 && kalman_imag[index] == 18'sd0;
  end

  always_ff @(posedge clk) begin
    if (age != 4'd8)
      age <= age + 4'd1;
    b_zero_tag <= {b_zero_tag[2:1], b_zero};
  end

  always_comb begin
    if (age != 4'd8)
      assume (!srst_n);
    if (age == 4'd8) begin
      // the pass order walks the triangle row by row and stops past its last element, one
      // element a frame, so an update reads a ko that exists
      assert ((order_row <= order_column && order_column < 4'(SIZE)
               && int'(order_address) == int'(order_row) * SIZE - int'(order_row) * (int'(order_row) - 1) / 2
                                         + int'(order_column) - int'(order_row))
              || (order_row == 4'(SIZE) && order_column == 4'(SIZE) && order_address == 7'(TRIANGLE)));
      if (in_step && cycle >= 9'(PASS_START) && cycle < 9'(PASS_START + 3 * PASS_FRAMES)) begin
        assert (pass_slot < 2'd3);
        assert (3 * int'(pass_frame) + int'(pass_slot) == int'(cycle) - PASS_START);
        assert (int'(order_address) == ((int'(pass_frame) + (pass_slot != 2'd0) < TRIANGLE)
                                        ? int'(pass_frame) + (pass_slot != 2'd0) : TRIANGLE));
      end
      assert (!update_issued || issue_row < 4'(SIZE));

      // a gain result is in flight only in the step's gain cycles, never in the priming pass
      for (int stage = 1; stage <= 6; stage++)
        assert (!gain_tag[stage] || (in_step && !priming && cycle >= 9'(GAIN_START + stage)
                                     && cycle < 9'(PASS_START + stage)));

      // so every ko is zero from the first priming sample to the end of the priming pass
      assert (!(in_prime || (in_step && priming)) || kalman_zero);

      // the mutated compare never holds in the priming pass
      assert (!(gain_at_stage_2 && priming));

      // and each update that the clear acts on was multiplied by a zero ko
      assert (!(update_at_stage_2 && priming) || b_zero_tag[2]);
      assert (!correction_clear || b_zero_tag[3]);
    end
  end

endmodule

bind hawfinch_engine engine_clear #(
  .SIZE        (SIZE),
  .TRIANGLE    (TRIANGLE),
  .PASS_FRAMES (PASS_FRAMES),
  .PASS_START  (PASS_START),
  .GAIN_START  (GAIN_START)
) u_clear (
  .clk               (adp_clk),
  .srst_n            (adp_srst_n),
  .in_prime          (state == PRIME),
  .in_step           (state == STEP),
  .priming           (priming),
  .cycle             (cycle),
  .order_row         (order_row),
  .order_column      (order_column),
  .order_address     (order_address),
  .pass_frame        (pass_frame),
  .pass_slot         (pass_slot),
  .update_issued     (issue_op == OP_UPDATE),
  .issue_row         (issue_row),
  .gain_tag          ({tag_valid[6] && tag_op[6] == OP_GAIN, tag_valid[5] && tag_op[5] == OP_GAIN,
                       tag_valid[4] && tag_op[4] == OP_GAIN, tag_valid[3] && tag_op[3] == OP_GAIN,
                       tag_valid[2] && tag_op[2] == OP_GAIN, tag_valid[1] && tag_op[1] == OP_GAIN}),
  .gain_at_stage_2   (tag_op[2] == OP_GAIN),
  .update_at_stage_2 (tag_op[2] == OP_UPDATE),
  .kalman_real       (kalman_real),
  .kalman_imag       (kalman_imag),
  .b_zero            (b_real == 18'sd0 && b_imag == 18'sd0),
  .correction_clear  (correction_clear)
);
