// Rounds half up by a fixed shift and saturates each part to 16 bits.
module hawfinch_round_saturate #(
  parameter int INPUT_WIDTH = 29,
  parameter int SHIFT = 10
) (
  input  logic signed [INPUT_WIDTH-1:0] value,
  output logic signed [15:0]            result
);

  localparam int BIASED_WIDTH = INPUT_WIDTH + 1;
  localparam int ROUNDED_WIDTH = BIASED_WIDTH - SHIFT;
  localparam logic signed [BIASED_WIDTH-1:0] HALF = BIASED_WIDTH'(1) << (SHIFT - 1);
  localparam logic signed [ROUNDED_WIDTH-1:0] LARGEST = ROUNDED_WIDTH'(32767);
  localparam logic signed [ROUNDED_WIDTH-1:0] SMALLEST = ROUNDED_WIDTH'(-32768);

  logic signed [BIASED_WIDTH-1:0]  biased;
  logic signed [ROUNDED_WIDTH-1:0] rounded;

  assign biased = BIASED_WIDTH'(value) + HALF;
  assign rounded = ROUNDED_WIDTH'(biased >>> SHIFT);

  always_comb begin
    if (rounded > LARGEST)
      result = 16'sh7fff;
    else if (rounded < SMALLEST)
      result = 16'sh8000;
    else
      result = 16'(rounded);
  end

endmodule
