# SCAN CLOCK
# The top feeds scan_clk to the lane's clk pin in scan mode.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 200 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# SHIFT
# Hold scan_en high so that this mode times the chains alone, as they run in shift.
set_case_analysis 1 [get_ports scan_en]
