// The watched root, register and memory clock pins in the routed netlist, whose names are escaped.
module hawfinch_watched_pins (
  output wire root_clock,
  output wire register_clock,
  output wire capture_clock
);

  assign root_clock = hawfinch_rate_switch_tb.dut.\u_lane_clock_select.u_select .Y;
  assign register_clock = hawfinch_rate_switch_tb.dut.\u_exchange.link_03_valid$_DFF_P_ .CLK;
  assign capture_clock = hawfinch_rate_switch_tb.dut.\u_capture.buffer[0].u_memory.u_macro .wclk;

endmodule
