# Every plain flop becomes a scan flop.
source [file join [file dirname [info script]] .. common scan_swap.tcl]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  incr swapped [scan_swap $inst $scan_enable]
}
puts "scan swap: $swapped flops"
