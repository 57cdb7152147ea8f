# MEMORY CLOCK PINS
# The memories' Liberty views give no clock-tree path inside the macro, so
# each clock pin is a sink with no insertion of its own and the tree builder
# balances it with the registers around it. Every pin must be on its clock
# net when the tree is built.
set block [ord::get_db_block]
set memory_pins 0
set open_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] == "hawfinch_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    incr memory_pins
    if {[$iterm getNet] == "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "clock tree: $memory_pins memory clock pins are sinks of the tree"
if {$memory_pins != 16 || [llength $open_pins] > 0} {
  error "clock tree: expected 16 connected memory clock pins, found $memory_pins, open: $open_pins"
}
