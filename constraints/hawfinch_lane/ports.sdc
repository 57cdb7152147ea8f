source /opt/signoff/sdc.tcl

# Budgets are shares of the clock period, rounded up to 0.1 ps, so that every mode scales alike.
set period [get_property [get_clocks clk] period]
proc share {period percent} { expr {ceil($period * $percent / 10.0) / 10.0} }
set outside [at_mean_arrival clk]

# SAMPLE INPUT
# cfrN_data and cfrN_valid pass straight down from the top's north edge across the north channel,
# with one AND gate on in_valid of lane 0. The top's 45% input budget plus 5% for that wire and gate
# leaves the lane 50% for pin to stage 1.
set_input_delay {*}$outside -max [share $period 50] [get_ports {in_data[*] in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {in_data[*] in_valid}]

# SAMPLE OUTPUT
# out_data crosses the south channel below the lane straight to the dacN port. The top's 40%
# output budget plus 5% for the channel wire and port buffer gives 45% outside the lane.
set_output_delay {*}$outside -max [share $period 45] [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*] out_valid}]

# NEIGHBOUR EXCHANGE
# Stage 7 in the lane drives a link register of the top, which sits between the two lanes that it
# joins, so for lanes 0 and 3 about 190 um away at the centre of the strip. The top keeps 55% for
# that wire and the link register's setup (nbr_data) or its clock to output (left and right).
set_output_delay {*}$outside -max [share $period 55] [get_ports {nbr_data[*] nbr_valid}]
set_output_delay {*}$outside -min 0 [get_ports {nbr_data[*] nbr_valid}]
set neighbours [get_ports {left_data[*] left_valid right_data[*] right_valid}]
set_input_delay {*}$outside -max [share $period 55] $neighbours
set_input_delay {*}$outside -min 0 $neighbours

# CONFIGURATION AND CONTROL
# The configuration buses, the apply strobes, the sample-domain reset and mute come from top
# registers in the south channel and the middle block, up to about 155 um from lane 0's pins in the
# routed top. Their clock to output and that wire take 50%, and the lane keeps the other half for
# its wide fan-out.
set control [get_ports {cfg_write cfg_addr[*] cfg_data[*] cfg_apply_tables cfg_apply_coupling mute rst_n}]
set_input_delay {*}$outside -max [share $period 50] $control
set_input_delay {*}$outside -min 0 $control

# SCAN
# The top's own budgets for its scan ports, 45% in and 40% out, hold here too.
set_input_delay {*}$outside -max [share $period 45] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [share $period 40] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
