set mode $::env(GATES_MODE)
set corner $::env(GATES_CORNER)
set live $::env(GATES_LIVE)
set failures 0

proc result {item ok text} {
  puts [format "%-5s %-6s %-2s %-10s %s" [expr {$ok ? "pass" : "FAIL"}] $::mode $::corner $item $text]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "CLOCK GATES [expr {$::failures ? "FAIL" : "PASS"}] $::mode $::corner"
  exit [expr {$::failures ? 1 : 0}]
}

proc ps {value} {
  return [format %.1f $value]
}

# DESIGN
# The top with the lanes as their timing views, since both gates and their
# clock paths lie in the top.
foreach path [concat $::env(GATES_LIBS) $::env(GATES_SDC) $::env(GATES_NETLIST) $::env(GATES_SPEF)] {
  if {![file readable $path]} {
    result inputs 0 "cannot read $path"
    finish
  }
}
if {[catch {
  foreach lib $::env(GATES_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(GATES_NETLIST)
  link_design hawfinch
  read_spef $::env(GATES_SPEF)
  set ::clock_tree_built 1
  foreach sdc $::env(GATES_SDC) {
    read_sdc $sdc
  }
} message]} {
  result design 0 $message
  finish
}

# PULSE WIDTH
# The timer's pulse-width checks on the gate's clock pin, high and low, each
# against the library's minimum for the pin's slew.
proc pulse_width {item pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  set text [with_output_to_variable report {
    report_check_types -min_pulse_width -verbose -net $net -max_count 1000 -digits 2
  }]
  set found {}
  foreach block [lrange [split [string map [list "Pin: " \x01] $report] \x01] 1 end] {
    if {[lindex [split $block \n] 0] ne $pin} {
      continue
    }
    if {[regexp {([-0-9.]+)\s+required pulse width \((high|low)\)\s+([-0-9.]+)\s+actual pulse width\s+-+\s+([-0-9.]+)\s+slack} \
           $block -> required phase actual slack]} {
      lappend found $phase
      result $item [expr {$slack >= 0}] "$pin $phase $actual ps, library minimum $required ps, slack $slack ps"
    }
  }
  foreach phase {high low} {
    if {$phase ni $found} {
      result $item 0 "$pin has no $phase pulse-width check"
    }
  }
}

# High and low phases at the gate's output from its own edges' arrivals,
# each phase opened by its latest edge and closed by its earliest.
proc output_widths {item pin period} {
  set rise_late [get_property [get_pins $pin] arrival_max_rise]
  set rise_early [get_property [get_pins $pin] arrival_min_rise]
  set fall_late [get_property [get_pins $pin] arrival_max_fall]
  set fall_early [get_property [get_pins $pin] arrival_min_fall]
  set high [expr {$fall_early - $rise_late}]
  set low [expr {$period + $rise_early - $fall_late}]
  puts [format "%-5s %-6s %-2s %-10s %s" info $::mode $::corner $item "$pin high [ps $high] ps, low [ps $low] ps"]
}

# GATES
# The selected gate's enable is timed against its own clock. The mode holds
# the other gate's enable at 0 by case analysis, so its output carries no
# clock and its enable has no check.
foreach gate {a b} {
  set base u_clock_mux.u_gate_$gate.u_icg
  if {![llength [get_pins -quiet $base/CLK]]} {
    result gate_$gate 0 "no clock gate $base"
    continue
  }
  set names [lmap clock [get_property [get_pins $base/CLK] clocks] { get_name $clock }]
  result gate_$gate [expr {"clk_$gate" in $names}] "$base/CLK carries [expr {[llength $names] ? [join $names] : "no clock"}]"
  pulse_width width_$gate $base/CLK

  set setup [find_timing_paths -to [get_pins $base/ENA] -path_delay max]
  set hold [find_timing_paths -to [get_pins $base/ENA] -path_delay min]
  if {$gate ne $live} {
    set held [expr {![llength $setup] && ![llength $hold]}]
    result gating_$gate $held "$base/ENA [expr {$held ? "held at 0, no check" : "timed, though the mode holds it at 0"}]"
    continue
  }
  output_widths width_$gate $base/GCLK [get_property [get_clocks clk_$gate] period]
  if {![llength $setup] || ![llength $hold]} {
    result gating_$gate 0 "$base/ENA of the selected gate is not timed"
    continue
  }
  set setup_slack [get_property [lindex $setup 0] slack]
  set hold_slack [get_property [lindex $hold 0] slack]
  result gating_$gate [expr {$setup_slack >= 0}] "$base/ENA setup slack [ps $setup_slack] ps"
  result gating_$gate [expr {$hold_slack >= 0}] "$base/ENA hold slack [ps $hold_slack] ps"
}

finish
