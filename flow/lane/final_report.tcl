# The flow reads the extracted parasitics once for all corners, which leaves the fast corner's
# hold a few ps off, so each corner reads them again.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# LANE SUMMARY
foreach corner {slow fast} {
  set setup [format %.1f [worst_slack -max -corner $corner]]
  set hold [format %.1f [worst_slack -min -corner $corner]]
  puts "lane $corner setup $setup ps hold $hold ps"
  report_clock_latency -corner $corner
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
}
report_tns
