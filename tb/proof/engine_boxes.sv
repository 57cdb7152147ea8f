// The engine's memories, multiplier and reciprocal with no content: the script leaves their
// outputs free in every cycle, which the properties then hold for.
module hawfinch_covariance_memory (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

module hawfinch_table_memory (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);
endmodule

module hawfinch_engine_mac (
  input  logic               clk,
  input  logic signed [17:0] a_real,
  input  logic signed [17:0] a_imag,
  input  logic signed [17:0] b_real,
  input  logic signed [17:0] b_imag,
  input  logic               a_conjugate,
  input  logic               b_conjugate,
  output logic signed [36:0] product_real,
  output logic signed [36:0] product_imag
);
endmodule

module hawfinch_engine_reciprocal (
  input  logic        clk,
  input  logic        start,
  input  logic [17:0] divisor,
  output logic [17:0] quotient
);
endmodule
