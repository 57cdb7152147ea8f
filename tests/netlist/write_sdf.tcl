set corner $::env(SDF_CORNER)
set out $::env(SDF_OUT)
set failures 0

proc result {item ok text} {
  puts [format "%-5s %-2s %-11s %s" [expr {$ok ? "pass" : "FAIL"}] $::corner $item $text]
  if {!$ok} {
    incr ::failures
  }
}

proc stop {item message} {
  result $item 0 $message
  puts "SDF FAIL $::corner"
  exit 1
}

# DESIGN
# Both levels flat, the lane linked from its own netlist at each instance, so
# one file holds every cell of the four lanes and of the top.
foreach path [concat $::env(SDF_LIBS) $::env(SDF_SDC) $::env(SDF_LANE_NETLIST) $::env(SDF_TOP_NETLIST) \
                $::env(SDF_TOP_SPEF) $::env(SDF_LANE_SPEF)] {
  if {![file readable $path]} {
    stop inputs "cannot read $path"
  }
}
if {[catch {
  foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(SDF_LANE_NETLIST)
  read_verilog $::env(SDF_TOP_NETLIST)
  link_design hawfinch
} message]} {
  stop design $message
}

set lanes {}
foreach cell [get_cells -quiet u_lane*] {
  if {[get_property $cell ref_name] eq "hawfinch_lane" && [get_property $cell is_hierarchical]} {
    lappend lanes [get_full_name $cell]
  }
}
result lanes [expr {[llength $lanes] == 4}] "[llength $lanes] lane instances linked as modules ([join $lanes])"

# PARASITICS
# A pin or node that the netlist lacks only warns, and leaves that net
# estimated, so any warning fails.
if {[catch {
  with_output_to_variable text { read_spef $::env(SDF_TOP_SPEF) }
  foreach lane $lanes {
    with_output_to_variable inner { read_spef -path $lane $::env(SDF_LANE_SPEF) }
    append text $inner
  }
} message]} {
  stop parasitics $message
}
set warnings [regexp -all -line {WARNING} $text]
result spef [expr {!$warnings}] "$warnings warnings while reading the parasitics"

# DRIVERS AND LOADS
# The environment gives the input ports their driving cell and the outputs
# their load. Its derates are for static timing alone, so they are taken back
# and the file holds the extracted delays as they are.
if {[catch {
  foreach sdc $::env(SDF_SDC) {
    read_sdc $sdc
  }
  unset_timing_derate
} message]} {
  stop constraints $message
}

# SDF
if {[catch { write_sdf -digits 4 $out } message]} {
  stop sdf $message
}
set size [file size $out]
result sdf [expr {$size > 0}] "[format %.1f [expr {$size / 1.0e6}]] MB in $out"
puts "SDF [expr {$failures ? "FAIL" : "PASS"}] $corner"
exit [expr {$failures ? 1 : 0}]
