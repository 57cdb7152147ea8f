// Squares the sample and bins its power into the table index.
module hawfinch_lane_index (
  input  logic               clk,
  input  logic signed [15:0] sample_i,  // stage 1
  input  logic signed [15:0] sample_q,
  output logic [3:0]         index      // stage 3
);

  // SQUARES
  logic [30:0] square_i;  // at most 2^30
  logic [30:0] square_q;

  always_ff @(posedge clk) begin
    square_i <= sample_i * sample_i;
    square_q <= sample_q * sample_q;
  end

  // POWER BIN
  logic [31:0] power;

  assign power = square_i + square_q;

  always_ff @(posedge clk) begin
    if (power >= 32'h4000_0000)
      index <= 4'd15;
    else
      index <= power[29:26];
  end

endmodule
