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
read_spef $::env(HANDOFF_SPEF)
