// Reciprocal of the normalized RLS denominator by restoring division.
module hawfinch_engine_reciprocal (
  input  logic        clk,
  input  logic        start,
  input  logic [17:0] divisor,    // 2^17 to 2^18 - 1, held during the division
  output logic [17:0] quotient    // floor((2^34 - 1) / divisor), final 9 cycles after start
);

  // The dividend is all ones, so every step shifts a one into the remainder.
  localparam logic [18:0] FIRST_REMAINDER = 19'h0FFFF;

  logic [18:0] remainder;
  logic [3:0]  count;

  logic [18:0] remainder_in;
  logic [17:0] quotient_in;
  logic [18:0] middle_shifted;
  logic [18:0] middle_remainder;
  logic [17:0] middle_quotient;
  logic [18:0] final_shifted;
  logic [18:0] next_remainder;
  logic [17:0] next_quotient;

  // TWO QUOTIENT BITS A CYCLE
  always_comb begin
    remainder_in   = start ? FIRST_REMAINDER : remainder;
    quotient_in    = start ? 18'd0 : quotient;
    middle_shifted = {remainder_in[17:0], 1'b1};
    if (middle_shifted >= {1'b0, divisor}) begin
      middle_remainder = middle_shifted - {1'b0, divisor};
      middle_quotient  = {quotient_in[16:0], 1'b1};
    end else begin
      middle_remainder = middle_shifted;
      middle_quotient  = {quotient_in[16:0], 1'b0};
    end
    final_shifted = {middle_remainder[17:0], 1'b1};
    if (final_shifted >= {1'b0, divisor}) begin
      next_remainder = final_shifted - {1'b0, divisor};
      next_quotient  = {middle_quotient[16:0], 1'b1};
    end else begin
      next_remainder = final_shifted;
      next_quotient  = {middle_quotient[16:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= next_remainder;
      quotient  <= next_quotient;
      count     <= 4'd8;
    end else if (count != 4'd0) begin
      remainder <= next_remainder;
      quotient  <= next_quotient;
      count     <= count - 4'd1;
    end
  end

endmodule
