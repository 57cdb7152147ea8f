# DESIGN
# One corner's libraries, the routed database and its extracted parasitics.
foreach path [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_DB) $::env(HANDOFF_SPEF)] {
  if {![file readable $path]} {
    error "hand-off: cannot read $path"
  }
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# A name that the database lacks only warns and leaves its net estimated.
with_output_to_variable text { read_spef $::env(HANDOFF_SPEF) }
set warnings [lsearch -all -inline [split $text \n] *WARNING*]
if {[llength $warnings]} {
  error "hand-off: [llength $warnings] warnings while reading $::env(HANDOFF_SPEF), such as [lindex $warnings 0]"
}
