# Every flop on the lane clock or clk_adp becomes the scan flop of the same drive and flavour,
# under the same name, so that equivalence still pairs the registers. The flops of the clock mux
# and reset synchronizers that run on clk_a or clk_b are left plain, because scan_clk never
# reaches them. SDFH has two more pins than DFFHQN, which odb's swapMaster refuses, so each flop
# is made anew and its nets joined again.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

source [file join [file dirname [info script]] scan_clocks.tcl]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
  if {[scan_clock_select [[$inst findITerm CLK] getNet]] eq ""} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable

  # Until the chains are stitched each flop shifts in its own output, or its data where the
  # output is unread, which leaves no input floating and changes nothing while scan_en is low.
  set feed [dict get $nets QN]
  if {$feed eq "NULL"} { set feed [dict get $nets D] }
  [$flop findITerm SI] connect $feed
  incr swapped
}
puts "scan swap: $swapped flops, $kept on clk_a or clk_b left plain"

# The timer drops every exception that names a destroyed flop, such as the bounds on the FIFO
# words and the capture status, so the constraints are read again now that each flop is back
# under its own name.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
