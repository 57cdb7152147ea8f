# Turns a plain flop into the scan flop of the same drive and flavour, under the same name, so
# that equivalence still pairs the registers, and returns 1; any other cell is left and gives 0.
# SDFH has two more pins than DFFHQN, which odb's swapMaster refuses, so the flop is made anew
# and its nets joined again.
proc scan_swap {inst scan_enable} {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    return 0
  }
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]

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
  return 1
}
