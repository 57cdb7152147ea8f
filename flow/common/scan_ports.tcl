# Timing-driven placement's repair may take out the buffer at a tied scan_out port, and the chain's
# last flop would then drive the port and its own logic on one net. Such a port gets a buffer of its
# own again, between the flop's net (feed) and the port, placed at the pin.
proc scan_port_buffer {bterm feed buffer_name net_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
  set port_net [odb::dbNet_create $block $net_name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $port_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]

  # PLACE AT THE PIN
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
