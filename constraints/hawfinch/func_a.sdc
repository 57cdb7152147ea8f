# RATE A
# The clk_b gate's ENA is held at 0, so the lane clock is clk_a through the clk_a gate, whose ENA
# stays live. Holding that ENA at 1 instead would pass no rising edge in the timer and leave every
# lane-clock register unclocked.
set_case_analysis 0 [get_pins u_clock_mux.u_gate_b.u_icg/ENA]

# The test selects pass the functional clocks, and the scan flops take their data pins.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# The budgets refer to the top-level register nearest the mean arrival of their clock over the top's
# own registers. A session that links the lanes as modules names that register through
# hawfinch_port_reference, because the helper would count the lanes' registers as well.
proc port_reference {clock} {
  if {[info commands ::hawfinch_port_reference] ne ""} {
    return [::hawfinch_port_reference $clock]
  }
  return [at_mean_arrival $clock]
}

# Chains 0 to 18 run on the lane clock and chains 19 to 22 on clk_adp.
set lane_scan_in {}
set lane_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend lane_scan_in "scan_in\[$chain\]"
  lappend lane_scan_out "scan_out\[$chain\]"
}

# LANE CLOCK PORTS
# Budgets count from the latency of clk_a at the top's own lane-clock registers, which the tree
# builds to the lanes' insertion. The crest-factor block, the observation receiver and the DAC
# interface must clock their port registers at that latency behind their clk_a pin, give or take
# the tolerance, which the sample ports' delays carry both ways. The port registers of the cfr and
# dac ports sit in the lanes, up to about 15 ps before the reference at SS, and both the views and
# flat timing time that offset.
set tolerance 25
set lane [port_reference clk_a]
set samples_in [get_ports {cfr*_data[*] cfr*_valid cfr0_cfg}]
set observation [get_ports {obs_data[*] obs_valid}]
set samples_out [get_ports {dac*_data[*] dac*_valid}]
set_input_delay {*}$lane -max [expr {406.9 + $tolerance}] $samples_in
set_input_delay {*}$lane -min [expr {-$tolerance}] $samples_in
set_input_delay {*}$lane -max [expr {497.4 + $tolerance}] $observation
set_input_delay {*}$lane -min [expr {-$tolerance}] $observation
set_input_delay {*}$lane -max 406.9 [get_ports $lane_scan_in]
set_input_delay {*}$lane -min 0 [get_ports $lane_scan_in]
set_output_delay {*}$lane -max [expr {361.7 + $tolerance}] $samples_out
set_output_delay {*}$lane -min [expr {-$tolerance}] $samples_out
set_output_delay {*}$lane -max 361.7 [get_ports $lane_scan_out]
set_output_delay {*}$lane -min 0 [get_ports $lane_scan_out]

# ADAPTATION CLOCK PORTS
# The status stream's neighbour clocks its registers at the latency of clk_adp at the top's
# reference register, with the same tolerance. The scan ports are the tester's and carry none.
set adaptation [port_reference clk_adp]
set_input_delay {*}$adaptation -max [expr {625 + $tolerance}] [get_ports sts_ready]
set_input_delay {*}$adaptation -min [expr {-$tolerance}] [get_ports sts_ready]
set_output_delay {*}$adaptation -max [expr {625 + $tolerance}] [get_ports {sts_data[*] sts_valid}]
set_output_delay {*}$adaptation -min [expr {-$tolerance}] [get_ports {sts_data[*] sts_valid}]
set_output_delay {*}$adaptation -max [expr {500 + $tolerance}] [get_ports rate_ack]
set_output_delay {*}$adaptation -min [expr {-$tolerance}] [get_ports rate_ack]
set_input_delay {*}$adaptation -max 562.5 [get_ports {scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set_input_delay {*}$adaptation -min 0 [get_ports {scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set_output_delay {*}$adaptation -max 500 [get_ports {scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
set_output_delay {*}$adaptation -min 0 [get_ports {scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
