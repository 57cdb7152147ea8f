// The watched root, register and memory clock pins in the RTL.
module hawfinch_watched_pins (
  output wire root_clock,
  output wire register_clock,
  output wire capture_clock
);

  assign root_clock = hawfinch_rate_switch_tb.dut.u_lane_clock_select.clk_out;
  assign register_clock = hawfinch_rate_switch_tb.dut.u_exchange.clk;
  assign capture_clock = hawfinch_rate_switch_tb.dut.u_capture.buffer[0].u_memory.u_macro.wclk;

endmodule
