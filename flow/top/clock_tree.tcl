# MEMORY CLOCK PINS
# The tree builder puts memories on a macro tree of their own, clocked well
# ahead of the registers around them. Their clock pins come off the root nets
# here and join the nearest leaf of the register tree once it is built.
set block [ord::get_db_block]
set ::memory_clock_pins {}
set ::root_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] == "hawfinch_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] < 0 || [$iterm getNet] == "NULL"} {
      continue
    }
    set root [$iterm getNet]
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$root getName]]
    if {![dict exists $::root_registers [$root getName]]} {
      set registers {}
      foreach load [$root getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isOutputSignal] && [$master isSequential] && ![$master isBlock]} {
          lappend registers [[$load getInst] getName]
        }
      }
      dict set ::root_registers [$root getName] $registers
    }
    $iterm disconnect
  }
}
puts "clock tree: [llength $::memory_clock_pins] memory clock pins held off the tree"
if {[llength $::memory_clock_pins] != 16} {
  error "clock tree: expected 16 memory clock pins, found [llength $::memory_clock_pins]"
}
