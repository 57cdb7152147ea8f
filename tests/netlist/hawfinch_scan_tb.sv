`timescale 1ns / 1ps

module hawfinch_scan_tb;

  logic        scan_clk;
  logic [22:0] scan_in;
  wire  [22:0] scan_out;
  wire  [31:0] dac_data [4];
  wire         dac_valid [4];
  wire  [31:0] sts_data;
  wire         sts_valid;
  wire         rate_ack;

  hawfinch_scan_shift_check #(.LEVEL("top")) u_check (
    .scan_clk,
    .scan_in,
    .scan_out
  );

  // test_mode takes both clock trees to scan_clk, so the functional clocks stay low.
  hawfinch dut (
    .clk_a      (1'b0),
    .clk_b      (1'b0),
    .clk_adp    (1'b0),
    .scan_clk   (scan_clk),
    .rst_n      (1'b0),
    .adp_rst_n  (1'b0),
    .rate_sel   (1'b0),
    .mute       (1'b1),
    .rate_ack   (rate_ack),
    .cfr0_data  (32'h0),
    .cfr1_data  (32'h0),
    .cfr2_data  (32'h0),
    .cfr3_data  (32'h0),
    .cfr0_valid (1'b0),
    .cfr1_valid (1'b0),
    .cfr2_valid (1'b0),
    .cfr3_valid (1'b0),
    .cfr0_cfg   (1'b0),
    .dac0_data  (dac_data[0]),
    .dac1_data  (dac_data[1]),
    .dac2_data  (dac_data[2]),
    .dac3_data  (dac_data[3]),
    .dac0_valid (dac_valid[0]),
    .dac1_valid (dac_valid[1]),
    .dac2_valid (dac_valid[2]),
    .dac3_valid (dac_valid[3]),
    .obs_data   (32'h0),
    .obs_valid  (1'b0),
    .sts_data   (sts_data),
    .sts_valid  (sts_valid),
    .sts_ready  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
