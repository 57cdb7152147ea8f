# Helpers shared by the steps. Instances and nets are kept by name, since odb handles die
# with their objects.

# Connectivity of every signal net: name -> sorted list of inst/pin and ports.
proc eco_connectivity {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# Master and origin of every instance: name -> {master x y}.
proc eco_instances {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [concat [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $result
}

# Nets whose pins differ between two connectivity snapshots, and nets on cells that were resized
# or moved, which need their wires again.
proc eco_changed_nets {before after instances_before instances_after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  set block [ord::get_db_block]
  dict for {name entry} $instances_after {
    if {![dict exists $instances_before $name] || [dict get $instances_before $name] eq $entry} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed [$net getName]
      }
    }
  }
  return [lsort -unique $changed]
}

# Digest of every routed net's wire, to count the nets that the route changed.
proc eco_wires {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set result [$net getName] [list [$wire getLength] [[$wire getBBox] xMin] [[$wire getBBox] yMin] \
      [[$wire getBBox] xMax] [[$wire getBBox] yMax] [$wire count]]
  }
  return $result
}

proc eco_write_list {path items} {
  set file [open $path w]
  foreach item $items {
    puts $file $item
  }
  close $file
}

proc eco_read_list {path} {
  if {![file exists $path]} { return {} }
  set file [open $path]
  set items [split [string trimright [read $file] \n] \n]
  close $file
  return [lsearch -all -inline -not -exact $items ""]
}

proc eco_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# The named nets lose their wires and are routed again, and the router keeps every other wire.
# Antenna violations are repaired; the count left is returned.
proc eco_route_nets {nets congestion_report} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {[llength $nets]} {
    global_route -congestion_report_file $congestion_report -verbose
    detailed_route -output_drc $::out/route_drc.rpt -droute_end_iter 64 -verbose 1
  }
  set antennas [check_antennas -report_file $::out/antennas.rpt]
  if {$antennas > 0} {
    repair_antennas -ratio_margin 0
    detailed_route -output_drc $::out/route_drc.rpt -droute_end_iter 64 -verbose 1
    set antennas [check_antennas -report_file $::out/antennas.rpt]
  }
  return $antennas
}
