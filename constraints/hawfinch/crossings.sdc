# Every bound below is 900 ps, under the shortest period of the clocks on either side (clk_a,
# 904.2 ps), so that a Gray pointer's bits land within one source clock of each other and a
# synchronizer sees at most one step at a time. Hold is not checked across, because the two
# sides have no fixed phase.

# ASYNCHRONOUS INPUTS
# rst_n, adp_rst_n, rate_sel and mute change at any time and reach only synchronizer first stages.
# The bound leaves out the capture clock's latency, which would otherwise add about 250 ps at SS to
# the 900 ps into the clk_adp synchronizers.
set asynchronous [get_ports {rst_n adp_rst_n rate_sel mute}]
set_max_delay 900 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# SYNCHRONIZERS
# Every level that crosses between clocks enters the first stage of a hawfinch_sync instance,
# whose instances all end in _sync: the reset requests and clears, the clock mux's target and
# enables, the FIFOs' Gray pointers and clears, and the capture's ownership and release levels.
set first_stages [get_pins {*_sync.stage[0]*/D}]
set_max_delay 900 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# FIFO WORDS
# A FIFO entry is read on the other clock only once the synchronized write pointer has passed it,
# so its storage is stable whenever the read side takes it. The bounds name the read clock, so
# that the scan chains through the storage stay timed in shift.
set update_words [get_cells {u_update_fifo.storage[*}]
set_max_delay 900 -ignore_clock_latency -from $update_words -to [get_clocks {clk_a clk_b}]
set_false_path -hold -from $update_words -to [get_clocks {clk_a clk_b}]
set command_words [get_cells {u_command_fifo.storage[*}]
set_max_delay 900 -ignore_clock_latency -from $command_words -to [get_clocks clk_adp]
set_false_path -hold -from $command_words -to [get_clocks clk_adp]

# CAPTURE HAND-OVER
# The capture status is written before the buffers are handed over and stays unchanged while the
# engine owns them, which the synchronized capture_owned level tells the engine.
set capture_status [get_cells {u_capture.aborted* u_capture.reason* u_capture.active_path* u_capture.active_delay* u_capture.active_rate*}]
set_max_delay 900 -ignore_clock_latency -from $capture_status -to [get_clocks clk_adp]
set_false_path -hold -from $capture_status -to [get_clocks clk_adp]

# RATE IN THE LANE DOMAIN
# u_clock_mux.rate_lane takes enable_b at the falling edge of clk_b and feeds lane-clock registers
# with no synchronizer. In func_a it crosses into clk_a, and it is steady whenever the A gate passes
# an edge: it falls half a clk_b period after enable_b, and the A gate passes its first edge three
# clk_a edges after the A side has first seen enable_b low (2.7 ns), while it rises only after the B
# side has seen the A gate closed, so its hold is not checked. In func_b it is a half-period path
# inside clk_b, which the layout, built in func_a, would not see, so the func_a bound stands in for
# it: 678 ps less the uncertainty, a memory's 50 ps setup and up to 150 ps by which the flag's
# branch of the clk_b tree can come later than the lane clock at the capture.
set rate_flag [get_cells {u_clock_mux.rate_lane*}]
set_max_delay 450 -ignore_clock_latency -from $rate_flag -to [get_clocks clk_a]
set_false_path -hold -from $rate_flag -to [get_clocks clk_a]
