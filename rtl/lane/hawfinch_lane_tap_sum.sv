// Adds the tap terms at stage 7 and delays the sum to stage 11.
module hawfinch_lane_tap_sum
  import hawfinch_pkg::*;
#(
  parameter int TERM_WIDTH = 29,
  parameter int SUM_WIDTH = 30
) (
  input  logic                        clk,
  input  logic signed [TERM_WIDTH-1:0] term_i [MEM_TAPS],  // stage 6
  input  logic signed [TERM_WIDTH-1:0] term_q [MEM_TAPS],
  output logic signed [SUM_WIDTH-1:0]  sum_i,              // stage 11
  output logic signed [SUM_WIDTH-1:0]  sum_q
);

  // TAP SUM
  logic signed [SUM_WIDTH-1:0] total_i;
  logic signed [SUM_WIDTH-1:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int tap = 0; tap < MEM_TAPS; tap++) begin
      total_i = total_i + SUM_WIDTH'(term_i[tap]);
      total_q = total_q + SUM_WIDTH'(term_q[tap]);
    end
  end

  // DELAY TO THE COUPLING TERMS
  logic signed [SUM_WIDTH-1:0] delayed_i [7:11];  // indexed by stage
  logic signed [SUM_WIDTH-1:0] delayed_q [7:11];

  always_ff @(posedge clk) begin
    delayed_i[7] <= total_i;
    delayed_q[7] <= total_q;
    for (int stage = 8; stage <= 11; stage++) begin
      delayed_i[stage] <= delayed_i[stage-1];
      delayed_q[stage] <= delayed_q[stage-1];
    end
  end

  assign sum_i = delayed_i[11];
  assign sum_q = delayed_q[11];

endmodule
