// Static two-way clock select for test mode.
module hawfinch_clock_select (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  assign select_functional = ~select_test;

  // The kit has no MUX2, so one AO22 cell carries both clocks. A fixed cell
  // keeps synthesis from splitting the clock path into several gates, and
  // select_test is static, so the AND-OR form cannot glitch.
  AO22x2_ASAP7_75t_R u_select (
    .A1 (test_clk),
    .A2 (select_test),
    .B1 (functional_clk),
    .B2 (select_functional),
    .Y  (clk_out)
  );

endmodule
