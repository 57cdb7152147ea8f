set here [file dirname [file normalize [info script]]]
set out $::env(ECO_OUT)
file mkdir $out
set steps {cones place route repair fill finish}
set ::env(ECO_PREFIX) [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1_"}]
set ::env(ECO_CONES) $out/cones.tcl

proc eco_log {text} {
  set file [open $::out/steps.txt a]
  puts $file "[clock format [clock seconds] -format %H:%M:%S] $text"
  close $file
  puts "eco: $text"
}

# STEPS
# Each step runs in a session of its own from the database that the step before it saved, so a
# run that starts at a later step gives the same result as a whole run.
if {![info exists ::env(ECO_STEP)]} {
  set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "cones"}]
  if {$start ni $steps} { error "eco: ECO_START must be one of $steps" }
  foreach step [lrange $steps [lsearch $steps $start] end] {
    set ::env(ECO_STEP) $step
    set began [clock seconds]
    if {[catch {exec [info nameofexecutable] -threads [thread_count] -exit -no_splash [info script] \
                  > $out/$step.log 2>@1} message]} {
      puts [exec tail -5 $out/$step.log]
      error "eco: step $step failed, see $out/$step.log"
    }
    eco_log "$step took [expr {[clock seconds] - $began}] s"
  }
  exit
}
set step $::env(ECO_STEP)

source $here/setup.tcl
source $here/common.tcl

set database(cones) $::env(ECO_FROZEN_DB)
set database(place) $out/1_cones.odb
set database(route) $out/2_place.odb
set database(repair) $out/3_route.odb
set database(fill) $out/4_repair.odb
set database(finish) $out/5_fill.odb
read_db $database($step)
read_sdc $::env(ECO_SDC)
source $::env(HAWFINCH_ROOT)/flow/common/parasitics.tcl
eco_routing_layers

proc eco_frozen {kind} {
  set result [dict create]
  foreach line [eco_read_list $::out/frozen_$kind.txt] {
    dict set result [lindex $line 0] [lindex $line 1]
  }
  return $result
}

# TIMING
# Each mode is timed in a session of its own on the saved database.
proc eco_timing {database report} {
  file delete $report
  foreach mode {func_a func_b scan} {
    set ::env(ECO_REPORT_DB) $database
    set ::env(ECO_REPORT_MODE) $mode
    set ::env(ECO_REPORT_OUT) $report
    set ::env(ECO_REPORT_CELLS) [list $::out/cells_added.txt $::out/cells_repair.txt]
    exec [info nameofexecutable] -threads [thread_count] -exit -no_splash $::here/report.tcl \
      > $::out/[file rootname [file tail $report]]_$mode.log 2>@1
  }
}

switch $step {
  cones {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        error "eco: [$inst getName] is locked in the frozen database, which the stage cannot tell from its own locks"
      }
    }
    write_verilog $out/frozen_routed.v
    eco_write_list $out/frozen_connectivity.txt [lmap {name pins} [eco_connectivity] { list $name $pins }]
    eco_write_list $out/frozen_instances.txt [lmap {name entry} [eco_instances] { list $name $entry }]
    eco_write_list $out/frozen_wires.txt [lmap {name digest} [eco_wires] { list $name $digest }]
    exec [expr {[info exists ::env(ECO_PYTHON)] ? $::env(ECO_PYTHON) : "python3"}] $here/cones.py \
      --netlist $::env(ECO_PATCHED_NETLIST) --frozen $::env(ECO_FROZEN_NETLIST) \
      --routed $out/frozen_routed.v --points $::env(ECO_POINTS) --lef {*}$::env(ECO_LEFS) \
      --prefix $::env(ECO_PREFIX) --out $::env(ECO_CONES) >@ stdout 2>@ stderr
    file delete $out/cells_repair.txt
    source $here/insert.tcl
    write_db $out/1_cones.odb
    eco_timing $::env(ECO_FROZEN_DB) $out/timing_frozen.txt
  }
  place {
    source $here/place.tcl
    source $here/scan.tcl
    write_db $out/2_place.odb
  }
  route {
    source $here/route.tcl
    write_db $out/3_route.odb
    eco_timing $out/3_route.odb $out/timing_route.txt
  }
  repair {
    source $here/repair.tcl
    write_db $out/4_repair.odb
    eco_timing $out/4_repair.odb $out/timing_repair.txt
  }
  fill {
    source $here/fill.tcl
    write_db $out/5_fill.odb
  }
  finish {
    source $here/finish.tcl
    eco_timing $out/6_final.odb $out/timing_final.txt
  }
}
