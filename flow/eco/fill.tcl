set block [ord::get_db_block]

# FILL
filler_placement $::env(ECO_FILL_CELLS)

# UNLOCK
# The release's taps stay locked and every other cell is placed as before.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
