set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)

proc eco_driver_net {kind inst pin} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { error "eco: no port $pin" }
    set net [$bterm getNet]
    # Loads hang behind the port's input buffer, as the rest of the design does.
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
        return [[$buffer findITerm Y] getNet]
      }
    }
    return $net
  }
  set instance [$block findInst $inst]
  if {$instance eq "NULL"} { error "eco: no instance $inst" }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${::eco_prefix}[string map {/ _ . _ \[ _ \] _ \$ _} $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

set added {}
set reasons {}
set left_nets {}

# FILL
# The release's filler cells leave room for the cones, and the stage fills again at its end.
remove_fillers

# NEW REGISTERS
# A new flop is the scan flop of the same drive and flavour, clocked from the tree leaf and
# scan enable of the last register of its own bus.
foreach entry $eco_new_registers {
  lassign $entry name master partners
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    error "eco: no scan twin for $master"
  }
  set partner [$block findInst [lindex $partners end]]
  # Registers carry escaped brackets in the database, as the swap left them.
  set name [string map {[ \\[ ] \\]} $name]
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  [$flop findITerm CLK] connect [[$partner findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$partner findITerm SE] getNet]
  lappend added $name
  lappend reasons [list $name [[$flop getMaster] getName] "new register of the patched netlist, scan flop on the leaf of [$partner getName]"]
}

# BOUNDARY NETS
array set net_of {}
foreach entry $eco_boundary {
  lassign $entry name kind inst pin
  set net_of($name) [eco_driver_net $kind $inst $pin]
}
proc eco_net {reference} {
  lassign $reference kind name
  if {$kind eq "boundary"} { return $::net_of($name) }
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

# CONE CELLS
foreach entry $eco_cells {
  lassign $entry name master connections credit
  if {[$block findInst $name] ne "NULL"} { error "eco: $name exists already" }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend added $name
  lappend reasons [list $name $master "cone of $credit"]
}

# The new cells' supply pins join the grid by the release's own connection rules.
global_connect

# CHANGED POINTS
# Each point leaves the net of its old driver and takes the cone's output.
foreach entry $eco_points {
  lassign $entry kind inst pin reference
  if {$kind eq "port"} { error "eco: $pin is a changed output port, which the stage does not handle" }
  set instance [$block findInst $inst]
  set iterm [$instance findITerm $pin]
  set old [$iterm getNet]
  set new [eco_net $reference]
  if {$old eq $new} continue
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend left_nets [$old getName]
  }
  $iterm connect $new
}

# SWEEP
# A gate whose outputs drive nothing goes, and so may the gates that fed it.
proc eco_dead {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { return 0 }
  }
  return 1
}
proc eco_drivers {net_names} {
  set drivers {}
  foreach name $net_names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getName] }
    }
  }
  return [lsort -unique $drivers]
}
set swept {}
set candidates [eco_drivers $left_nets]
while {[llength $candidates]} {
  set inputs {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![eco_dead $inst]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        lappend inputs [$net getName]
      }
    }
    lappend swept [list $name [[$inst getMaster] getName] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  set candidates [eco_drivers [lsort -unique $inputs]]
}

# Old nets that were left with no pins at all.
foreach name [lsort -unique $left_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

eco_write_list $::env(ECO_OUT)/cells_added.txt $added
eco_write_list $::env(ECO_OUT)/cells_added_reasons.txt $reasons
eco_write_list $::env(ECO_OUT)/cells_swept.txt $swept
puts "eco: [llength $added] cells added, [llength $swept] swept"
