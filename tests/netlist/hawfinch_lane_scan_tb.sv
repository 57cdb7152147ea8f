`timescale 1ns / 1ps

module hawfinch_lane_scan_tb;

  logic       scan_clk;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  wire [31:0] out_data;
  wire        out_valid;
  wire [31:0] nbr_data;
  wire        nbr_valid;

  hawfinch_scan_shift_check #(.LEVEL("lane")) u_check (
    .scan_clk,
    .scan_in,
    .scan_out
  );

  // The top feeds scan_clk to the lane's clock pin in scan mode.
  hawfinch_lane dut (
    .clk                (scan_clk),
    .rst_n              (1'b0),
    .in_data            (32'h0),
    .in_valid           (1'b0),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .nbr_data           (nbr_data),
    .nbr_valid          (nbr_valid),
    .left_data          (32'h0),
    .left_valid         (1'b0),
    .right_data         (32'h0),
    .right_valid        (1'b0),
    .cfg_write          (1'b0),
    .cfg_addr           (8'h0),
    .cfg_data           (32'h0),
    .cfg_apply_tables   (1'b0),
    .cfg_apply_coupling (1'b0),
    .mute               (1'b0),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

endmodule
