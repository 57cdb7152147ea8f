// Properties that make the reset of the first tag stage's valid redundant.
module engine_alpha #(
  parameter int SIZE = 1,
  parameter int PASS_START = 0,
  parameter int STEP_CYCLES = 1
) (
  input logic       clk,
  input logic       srst_n,
  input logic       in_init,             // state == INIT
  input logic       in_step,             // state == STEP
  input logic       priming,
  input logic [8:0] cycle,
  input logic       alpha_issued         // issue_op == OP_ALPHA
);

  // START AND RESET LENGTH
  // The first cycle is in reset, and every reset lasts two clk_adp cycles or more, far less than
  // the specification's minimum length. 'dirty' marks that alpha may hold a product taken since
  // a reset ended, as it would in the design with the stage left out of the reset.
  logic       started = 1'b0;
  logic [1:0] low_run = 2'd0;
  logic       dirty = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (srst_n)
      low_run <= 2'd0;
    else if (low_run != 2'd2)
      low_run <= low_run + 2'd1;
    if (srst_n && low_run != 2'd0)
      dirty <= 1'b1;
    else if (in_step && cycle == 9'd0)
      dirty <= 1'b0;
  end

  always_comb begin
    if (!started || low_run == 2'd1)
      assume (!srst_n);
    if (started) begin
      // from the second cycle of a reset the engine is in INIT and offers OP_ALPHA, so the tag
      // that the first stage keeps carries OP_ALPHA, whose product only enters alpha
      assert (low_run != 2'd2 || in_init);
      assert (!in_init || alpha_issued);

      // the priming pass runs in the cycles after the pass start, and alpha is cleared at
      // cycle 0 of a step before it is taken at cycle SIZE + 5
      assert (!(in_step && priming) || (cycle >= 9'(PASS_START) && cycle < 9'(STEP_CYCLES)));
      assert (!in_step || cycle < 9'(STEP_CYCLES));
      assert (!(dirty && in_step && !priming && cycle != 9'd0));
      assert (!(dirty && in_step && cycle == 9'(SIZE + 5)));
    end
  end

endmodule

bind hawfinch_engine engine_alpha #(
  .SIZE        (SIZE),
  .PASS_START  (PASS_START),
  .STEP_CYCLES (STEP_CYCLES)
) u_alpha (
  .clk          (adp_clk),
  .srst_n       (adp_srst_n),
  .in_init      (state == INIT),
  .in_step      (state == STEP),
  .priming      (priming),
  .cycle        (cycle),
  .alpha_issued (issue_op == OP_ALPHA)
);
