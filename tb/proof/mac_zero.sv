// The engine's multiplier gives exactly zero three cycles after a zero b operand.
module mac_zero (
  input logic               clk,
  input logic signed [17:0] a_real,
  input logic signed [17:0] a_imag,
  input logic signed [17:0] b_real,
  input logic signed [17:0] b_imag,
  input logic               a_conjugate,
  input logic               b_conjugate
);

  logic signed [36:0] product_real;
  logic signed [36:0] product_imag;

  hawfinch_engine_mac u_mac (
    .clk,
    .a_real,
    .a_imag,
    .b_real,
    .b_imag,
    .a_conjugate,
    .b_conjugate,
    .product_real,
    .product_imag
  );

  logic [1:0] age = 2'd0;
  logic [3:1] b_zero;

  always_ff @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
    b_zero <= {b_zero[2:1], b_real == 18'sd0 && b_imag == 18'sd0};
  end

  always_comb begin
    if (age == 2'd3 && b_zero[3])
      assert (product_real == 37'sd0 && product_imag == 37'sd0);
  end

endmodule
