source [file join [file dirname [info script]] load.tcl]

# CONSTRAINTS
# The hand-off constraints without the commands named in HANDOFF_DROP. A
# driving cell on the clock ports would be counted into every arc of the
# model, and the chip drives them itself.
set dropped [file rootname $::env(HANDOFF_OUT)]_model.sdc
set lines {}
foreach line [split [read [open $::env(HANDOFF_SDC)]] \n] {
  if {![regexp {^\s*(\S+)} $line -> command] || $command ni $::env(HANDOFF_DROP)} {
    lappend lines $line
  }
}
set file [open $dropped w]
puts $file [join $lines \n]
close $file
read_sdc $dropped
file delete $dropped

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)
