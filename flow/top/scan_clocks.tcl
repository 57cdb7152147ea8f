# The test clock select that drives a clock net, through any buffers, or "" for a port.
proc scan_clock_select {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [expr {[string match *clock_select* [$driver getName]] ? [$driver getName] : ""}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
