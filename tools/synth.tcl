# ARGUMENTS
set top [lindex $argv 0]
set out [lindex $argv 1]
array set opt {-files {} -sdc {} -libs {} -macro_libs {} -lefs {} -dont_use {} -blackbox {} -sdc_dir {} -threads 4}
foreach {key value} [lrange $argv 2 end] {
  if {![info exists opt($key)]} { error "synth.tcl: unknown option $key" }
  set opt($key) $value
}
file mkdir $out

# LIBRARIES
# The first Liberty file sets the units (ps, fF), so the cells go ahead of the macros.
foreach lib $opt(-libs) { read_liberty $lib }
foreach lib $opt(-macro_libs) { read_liberty $lib }
set_dont_use $opt(-dont_use)
if {[llength $opt(-lefs)]} { read_lef $opt(-lefs) }
set_thread_count $opt(-threads)

# SOURCES
foreach module $opt(-blackbox) { read_rtl -blackbox $module }
read_rtl -top $top $opt(-files)

# REGISTERS
# Registers keep their names, polarity and count, so that the equivalence and the sign-off rtl
# check can pair them with the RTL. Constant and equal registers stay too, at about 5% more cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
foreach sdc $opt(-sdc) {
  if {$opt(-sdc_dir) ne ""} { read_sdc -read_dir $opt(-sdc_dir) $sdc } else { read_sdc $sdc }
}

# An instantiated clock gate whose enable is constant in some mode would otherwise be folded away.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
report_cell_usage > $out/cells.txt

set counts {L 0 R 0 SL 0}
set total 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
  dict incr counts $flavour
  incr total
}
set report [open $out/vt_share.txt w]
dict for {flavour count} $counts {
  puts $report [format "%-3s %7d  %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $report [format "all %7d" $total]
close $report

write_netlist $out/$top.v
