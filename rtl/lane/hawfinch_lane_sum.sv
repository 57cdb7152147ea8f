// Forms s at stage 12 and the rounded, saturated output at stage 13.
module hawfinch_lane_sum #(
  parameter int TAP_SUM_WIDTH = 30,
  parameter int COUPLING_WIDTH = 33
) (
  input  logic                            clk,
  input  logic signed [TAP_SUM_WIDTH-1:0]  tap_sum_i,     // stage 11, Q3.25
  input  logic signed [TAP_SUM_WIDTH-1:0]  tap_sum_q,
  input  logic signed [COUPLING_WIDTH-1:0] left_term_i,   // stage 11, Q2.30
  input  logic signed [COUPLING_WIDTH-1:0] left_term_q,
  input  logic signed [COUPLING_WIDTH-1:0] right_term_i,
  input  logic signed [COUPLING_WIDTH-1:0] right_term_q,
  output logic signed [15:0]               y_i,           // stage 13
  output logic signed [15:0]               y_q
);

  localparam int TOTAL_WIDTH = 36;  // Q5.30

  // STAGE 12
  logic signed [TOTAL_WIDTH-1:0] total_i;
  logic signed [TOTAL_WIDTH-1:0] total_q;

  always_ff @(posedge clk) begin
    total_i <= (TOTAL_WIDTH'(tap_sum_i) <<< 5) + TOTAL_WIDTH'(left_term_i) + TOTAL_WIDTH'(right_term_i);
    total_q <= (TOTAL_WIDTH'(tap_sum_q) <<< 5) + TOTAL_WIDTH'(left_term_q) + TOTAL_WIDTH'(right_term_q);
  end

  // STAGE 13
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  hawfinch_round_saturate #(
    .INPUT_WIDTH(TOTAL_WIDTH),
    .SHIFT(15)
  ) u_round_i (
    .value(total_i),
    .result(rounded_i)
  );

  hawfinch_round_saturate #(
    .INPUT_WIDTH(TOTAL_WIDTH),
    .SHIFT(15)
  ) u_round_q (
    .value(total_q),
    .result(rounded_q)
  );

  always_ff @(posedge clk) begin
    y_i <= rounded_i;
    y_q <= rounded_q;
  end

endmodule
