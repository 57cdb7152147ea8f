# SOURCE CLOCKS
# The four clocks are asynchronous. No clock groups are set, so every path between them must be
# bounded by an exception of its own (crossings) or it is timed, and shows.
create_clock -name clk_a -period 904.2 [get_ports clk_a]
create_clock -name clk_b -period 1356.3 [get_ports clk_b]
create_clock -name clk_adp -period 1250 [get_ports clk_adp]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks {clk_a clk_b}]
set_clock_uncertainty -setup 40 [get_clocks clk_adp]
set_clock_uncertainty -hold 10 [get_clocks {clk_a clk_b clk_adp}]
