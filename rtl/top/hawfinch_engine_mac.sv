// Pipelined 18-bit complex multiplier of the adaptation engine.
module hawfinch_engine_mac (
  input  logic               clk,
  input  logic signed [17:0] a_real,
  input  logic signed [17:0] a_imag,
  input  logic signed [17:0] b_real,
  input  logic signed [17:0] b_imag,
  output logic signed [36:0] product_real,  // valid three cycles after the operands
  output logic signed [36:0] product_imag
);

  // OPERANDS
  logic signed [17:0] a_real_q;
  logic signed [17:0] a_imag_q;
  logic signed [17:0] b_real_q;
  logic signed [17:0] b_imag_q;

  always_ff @(posedge clk) begin
    a_real_q <= a_real;
    a_imag_q <= a_imag;
    b_real_q <= b_real;
    b_imag_q <= b_imag;
  end

  // REAL PRODUCTS
  logic signed [35:0] product_ac;
  logic signed [35:0] product_bd;
  logic signed [35:0] product_ad;
  logic signed [35:0] product_bc;

  always_ff @(posedge clk) begin
    product_ac <= a_real_q * b_real_q;
    product_bd <= a_imag_q * b_imag_q;
    product_ad <= a_real_q * b_imag_q;
    product_bc <= a_imag_q * b_real_q;
  end

  // COMPLEX SUM
  always_ff @(posedge clk) begin
    product_real <= 37'(product_ac) - 37'(product_bd);
    product_imag <= 37'(product_ad) + 37'(product_bc);
  end

endmodule
