// Pipelined 18-bit complex multiplier of the adaptation engine.
module hawfinch_engine_mac (
  input  logic               clk,
  input  logic signed [17:0] a_real,
  input  logic signed [17:0] a_imag,
  input  logic signed [17:0] b_real,
  input  logic signed [17:0] b_imag,
  input  logic               a_conjugate,
  input  logic               b_conjugate,
  output logic signed [36:0] product_real,  // valid three cycles after the operands
  output logic signed [36:0] product_imag
);

  // OPERANDS
  logic signed [17:0] a_real_q;
  logic signed [17:0] a_imag_q;
  logic signed [17:0] b_real_q;
  logic signed [17:0] b_imag_q;
  logic               a_conjugate_q;
  logic               b_conjugate_q;

  always_ff @(posedge clk) begin
    a_real_q      <= a_real;
    a_imag_q      <= a_imag;
    b_real_q      <= b_real;
    b_imag_q      <= b_imag;
    a_conjugate_q <= a_conjugate;
    b_conjugate_q <= b_conjugate;
  end

  // HALF PRODUCTS
  // Each real product is registered as two 18 x 9 halves, so that the array's final adder moves
  // into the complex sum and the product stage closes at the adaptation clock.
  logic signed [26:0] high_ac;
  logic signed [26:0] high_bd;
  logic signed [26:0] high_ad;
  logic signed [26:0] high_bc;
  logic signed [27:0] low_ac;
  logic signed [27:0] low_bd;
  logic signed [27:0] low_ad;
  logic signed [27:0] low_bc;
  logic               a_conjugate_p;
  logic               b_conjugate_p;

  always_ff @(posedge clk) begin
    high_ac       <= a_real_q * $signed(b_real_q[17:9]);
    high_bd       <= a_imag_q * $signed(b_imag_q[17:9]);
    high_ad       <= a_real_q * $signed(b_imag_q[17:9]);
    high_bc       <= a_imag_q * $signed(b_real_q[17:9]);
    low_ac        <= a_real_q * $signed({1'b0, b_real_q[8:0]});
    low_bd        <= a_imag_q * $signed({1'b0, b_imag_q[8:0]});
    low_ad        <= a_real_q * $signed({1'b0, b_imag_q[8:0]});
    low_bc        <= a_imag_q * $signed({1'b0, b_real_q[8:0]});
    a_conjugate_p <= a_conjugate_q;
    b_conjugate_p <= b_conjugate_q;
  end

  // COMPLEX SUM
  // A conjugate operand negates the products that hold its imaginary part. Each half is negated
  // as its complement, and the two carries of each negation come in as the constant 513, so the
  // sum stays one adder tree.
  logic signed [36:0] real_invert;
  logic signed [36:0] a_invert;
  logic signed [36:0] b_invert;

  assign real_invert = {37{a_conjugate_p == b_conjugate_p}};
  assign a_invert    = {37{a_conjugate_p}};
  assign b_invert    = {37{b_conjugate_p}};

  always_ff @(posedge clk) begin
    product_real <= (37'(high_ac) <<< 9) + 37'(low_ac)
                    + ((37'(high_bd) ^ real_invert) <<< 9) + (37'(low_bd) ^ real_invert)
                    + (real_invert[0] ? 37'sd513 : 37'sd0);
    product_imag <= ((37'(high_ad) ^ b_invert) <<< 9) + (37'(low_ad) ^ b_invert)
                    + ((37'(high_bc) ^ a_invert) <<< 9) + (37'(low_bc) ^ a_invert)
                    + (b_invert[0] ? 37'sd513 : 37'sd0) + (a_invert[0] ? 37'sd513 : 37'sd0);
  end

endmodule
