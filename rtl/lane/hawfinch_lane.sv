// Predistortion lane: memory polynomial of one path plus its two neighbour terms.
module hawfinch_lane
  import hawfinch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic [31:0] nbr_data,
  output logic        nbr_valid,
  input  logic [31:0] left_data,
  input  logic        left_valid,
  input  logic [31:0] right_data,
  input  logic        right_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        cfg_apply_tables,
  input  logic        cfg_apply_coupling,
  input  logic        mute,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int TERM_WIDTH = 29;  // Q3.25
  localparam int TAP_SUM_WIDTH = TERM_WIDTH + (MEM_TAPS > 2 ? 2 : MEM_TAPS - 1);
  localparam int COUPLING_WIDTH = 33;  // Q2.30

  // Scan flops are swapped in and stitched by the layout flow, so the chains
  // are only declared here.
  assign scan_out = 4'b0;

  // VALID LINE
  logic        accept;
  logic [13:1] valid;  // valid[k] travels with the sample in stage k

  assign accept = rst_n && in_valid;

  always_ff @(posedge clk) begin
    valid <= {valid[12:1], accept};
  end

  // INPUT, STAGES 1 TO 3
  logic [31:0] sample [1:3];

  always_ff @(posedge clk) begin
    if (accept)
      sample[1] <= in_data;
    else
      sample[1] <= 32'h0;
    sample[2] <= sample[1];
    sample[3] <= sample[2];
  end

  logic [3:0] index;  // stage 3

  hawfinch_lane_index u_index (
    .clk,
    .sample_i(sample[1][31:16]),
    .sample_q(sample[1][15:0]),
    .index
  );

  // TAP HISTORY
  logic [3:0]  tap_index [MEM_TAPS];   // stage 3, q(x(n - tap))
  logic [31:0] tap_sample [MEM_TAPS];  // stage 4, x(n - tap)

  assign tap_index[0] = index;

  for (genvar tap = 1; tap < MEM_TAPS; tap++) begin : g_history
    logic [3:0] previous_index;

    always_ff @(posedge clk) begin
      previous_index <= tap_index[tap-1];
    end

    assign tap_index[tap] = previous_index;
  end

  // Tap m at stage 3 is the sample that tap m - 1 holds at stage 4, so one
  // shift line serves both.
  always_ff @(posedge clk) begin
    tap_sample[0] <= sample[3];
    for (int tap = 1; tap < MEM_TAPS; tap++)
      tap_sample[tap] <= tap_sample[tap-1];
  end

  // TABLES, STAGE 4
  logic signed [11:0] entry_i [MEM_TAPS];
  logic signed [11:0] entry_q [MEM_TAPS];

  hawfinch_lane_tables u_tables (
    .clk,
    .rst_n,
    .cfg_write,
    .cfg_addr,
    .cfg_data(cfg_data[23:0]),
    .cfg_apply_tables,
    .index(tap_index),
    .entry_i,
    .entry_q
  );

  // TAP TERMS, STAGES 5 AND 6
  logic signed [TERM_WIDTH-1:0] term_i [MEM_TAPS];
  logic signed [TERM_WIDTH-1:0] term_q [MEM_TAPS];

  for (genvar tap = 0; tap < MEM_TAPS; tap++) begin : g_tap
    hawfinch_complex_multiply #(
      .A_WIDTH(12),
      .B_WIDTH(16)
    ) u_multiply (
      .clk,
      .a_i(entry_i[tap]),
      .a_q(entry_q[tap]),
      .b_i(tap_sample[tap][31:16]),
      .b_q(tap_sample[tap][15:0]),
      .product_i(term_i[tap]),
      .product_q(term_q[tap])
    );
  end

  // NEIGHBOUR OUTPUT, STAGE 7
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;

  hawfinch_round_saturate #(
    .INPUT_WIDTH(TERM_WIDTH),
    .SHIFT(10)
  ) u_round_z_i (
    .value(term_i[0]),
    .result(z_i)
  );

  hawfinch_round_saturate #(
    .INPUT_WIDTH(TERM_WIDTH),
    .SHIFT(10)
  ) u_round_z_q (
    .value(term_q[0]),
    .result(z_q)
  );

  always_ff @(posedge clk) begin
    nbr_data <= {z_i, z_q};
  end

  assign nbr_valid = valid[7];

  // TAP SUM, STAGES 7 TO 11
  logic signed [TAP_SUM_WIDTH-1:0] tap_sum_i;
  logic signed [TAP_SUM_WIDTH-1:0] tap_sum_q;

  hawfinch_lane_tap_sum #(
    .TERM_WIDTH(TERM_WIDTH),
    .SUM_WIDTH(TAP_SUM_WIDTH)
  ) u_tap_sum (
    .clk,
    .term_i,
    .term_q,
    .sum_i(tap_sum_i),
    .sum_q(tap_sum_q)
  );

  // NEIGHBOUR INPUTS, STAGE 9
  logic [31:0] left_sample;
  logic [31:0] right_sample;

  always_ff @(posedge clk) begin
    if (left_valid)
      left_sample <= left_data;
    else
      left_sample <= 32'h0;
    if (right_valid)
      right_sample <= right_data;
    else
      right_sample <= 32'h0;
  end

  // COUPLING TERMS, STAGES 10 AND 11
  logic signed [15:0] left_coefficient_i;
  logic signed [15:0] left_coefficient_q;
  logic signed [15:0] right_coefficient_i;
  logic signed [15:0] right_coefficient_q;

  hawfinch_lane_coupling u_coupling (
    .clk,
    .rst_n,
    .cfg_write,
    .cfg_addr,
    .cfg_data,
    .cfg_apply_coupling,
    .left_i(left_coefficient_i),
    .left_q(left_coefficient_q),
    .right_i(right_coefficient_i),
    .right_q(right_coefficient_q)
  );

  logic signed [COUPLING_WIDTH-1:0] left_term_i;
  logic signed [COUPLING_WIDTH-1:0] left_term_q;
  logic signed [COUPLING_WIDTH-1:0] right_term_i;
  logic signed [COUPLING_WIDTH-1:0] right_term_q;

  hawfinch_complex_multiply #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_left_multiply (
    .clk,
    .a_i(left_coefficient_i),
    .a_q(left_coefficient_q),
    .b_i(left_sample[31:16]),
    .b_q(left_sample[15:0]),
    .product_i(left_term_i),
    .product_q(left_term_q)
  );

  hawfinch_complex_multiply #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_right_multiply (
    .clk,
    .a_i(right_coefficient_i),
    .a_q(right_coefficient_q),
    .b_i(right_sample[31:16]),
    .b_q(right_sample[15:0]),
    .product_i(right_term_i),
    .product_q(right_term_q)
  );

  // SUM AND ROUNDING, STAGES 12 AND 13
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  hawfinch_lane_sum #(
    .TAP_SUM_WIDTH(TAP_SUM_WIDTH),
    .COUPLING_WIDTH(COUPLING_WIDTH)
  ) u_sum (
    .clk,
    .tap_sum_i,
    .tap_sum_q,
    .left_term_i,
    .left_term_q,
    .right_term_i,
    .right_term_q,
    .y_i,
    .y_q
  );

  // OUTPUT, STAGE 14
  // Mute acts on the sample entering this stage, so out_data is zero in the
  // cycle after mute rises.
  logic pass;

  assign pass = rst_n && !mute && valid[13];

  always_ff @(posedge clk) begin
    out_valid <= pass;
    if (pass)
      out_data <= {y_i, y_q};
    else
      out_data <= 32'h0;
  end

endmodule
