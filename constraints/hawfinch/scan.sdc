# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The rate flag stays on clk_b, which scan_clk never reaches, and the lane-clock registers that it
# feeds shift through their scan inputs in this mode. Its paths get the bound of the other crossings.
set rate_flag [get_cells {u_clock_mux.rate_lane*}]
set_max_delay 900 -ignore_clock_latency -from $rate_flag -to [get_clocks scan_clk]
set_false_path -hold -from $rate_flag -to [get_clocks scan_clk]

# SHIFT
# test_mode puts scan_clk on the roots of the lane-clock and clk_adp trees, and scan_en holds every
# scan flop on its shift input, so this mode times the chains alone.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# The budgets refer to the top-level register nearest the mean arrival of scan_clk over the top's
# own registers. A session that links the lanes as modules names that register through
# hawfinch_port_reference, because the helper would count the lanes' registers as well.
proc port_reference {clock} {
  if {[info commands ::hawfinch_port_reference] ne ""} {
    return [::hawfinch_port_reference $clock]
  }
  return [at_mean_arrival $clock]
}

# PORTS
# Every port but the clocks and the asynchronous inputs is timed on scan_clk in this mode. The top's
# registers of both trees lay within 34 ps of each other at SS in run fin2. The tester must launch
# and sample at the published latency, and the 40% budgets of the 10 ns period hold any spread
# between the trees many times.
set shift [port_reference scan_clk]
set inputs [get_ports {cfr*_data[*] cfr*_valid cfr0_cfg obs_data[*] obs_valid sts_ready scan_in[*]}]
set outputs [get_ports {dac*_data[*] dac*_valid sts_data[*] sts_valid rate_ack scan_out[*]}]
set_input_delay {*}$shift -max 4000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 4000 $outputs
set_output_delay {*}$shift -min 0 $outputs
