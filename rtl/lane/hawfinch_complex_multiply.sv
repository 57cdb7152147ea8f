// Exact complex product over two register stages.
module hawfinch_complex_multiply #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 16
) (
  input  logic                            clk,
  input  logic signed [A_WIDTH-1:0]       a_i,
  input  logic signed [A_WIDTH-1:0]       a_q,
  input  logic signed [B_WIDTH-1:0]       b_i,
  input  logic signed [B_WIDTH-1:0]       b_q,
  output logic signed [A_WIDTH+B_WIDTH:0] product_i,
  output logic signed [A_WIDTH+B_WIDTH:0] product_q
);

  localparam int PARTIAL_WIDTH = A_WIDTH + B_WIDTH;
  localparam int PRODUCT_WIDTH = PARTIAL_WIDTH + 1;

  // REAL PRODUCTS
  logic signed [PARTIAL_WIDTH-1:0] ii_product;
  logic signed [PARTIAL_WIDTH-1:0] qq_product;
  logic signed [PARTIAL_WIDTH-1:0] iq_product;
  logic signed [PARTIAL_WIDTH-1:0] qi_product;

  always_ff @(posedge clk) begin
    ii_product <= a_i * b_i;
    qq_product <= a_q * b_q;
    iq_product <= a_i * b_q;
    qi_product <= a_q * b_i;
  end

  // COMPLEX SUMS
  always_ff @(posedge clk) begin
    product_i <= PRODUCT_WIDTH'(ii_product) - PRODUCT_WIDTH'(qq_product);
    product_q <= PRODUCT_WIDTH'(iq_product) + PRODUCT_WIDTH'(qi_product);
  end

endmodule
