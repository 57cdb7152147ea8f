# Every flop on the lane clock or clk_adp becomes a scan flop. The flops of the clock mux and
# reset synchronizers that run on clk_a or clk_b are left plain, because scan_clk never reaches
# them.
source [file join [file dirname [info script]] .. common scan_swap.tcl]
source [file join [file dirname [info script]] scan_clocks.tcl]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]] && [scan_clock_select [[$inst findITerm CLK] getNet]] eq ""} {
    incr kept
    continue
  }
  incr swapped [scan_swap $inst $scan_enable]
}
puts "scan swap: $swapped flops, $kept on clk_a or clk_b left plain"

# The timer drops every exception that names a destroyed flop, such as the bounds on the FIFO
# words and the capture status, so the constraints are read again now that each flop is back
# under its own name.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
