read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set limit [[$tech findLayer $::env(HANDOFF_TOP_LAYER)] getRoutingLevel]

set draft $::env(HANDOFF_OUT).draft
write_abstract_lef -bloat_occupied_layers $draft

# SUPPLY PINS
# The abstract writer gives a supply only the slivers where its straps meet
# the die edge. The chip connects to the grid from above, so each supply pin
# takes its net's straps on the layers above the level's top routing layer,
# or, in a level whose grid ends there, on that layer.
proc straps {net} {
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      dict lappend shapes [$layer getRoutingLevel] [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set above [lsort -integer [lmap level [dict keys $shapes] { expr {$level > $::limit ? $level : [continue]} }]]
  if {![llength $above]} {
    set above [expr {[dict exists $shapes $::limit] ? $::limit : {}}]
  }
  set ports {}
  foreach level $above {
    set layer ""
    foreach shape [dict get $shapes $level] {
      lassign $shape name x0 y0 x1 y1
      if {$name ne $layer} {
        lappend ports "      LAYER $name ;"
        set layer $name
      }
      lappend ports [format "        RECT %.3f %.3f %.3f %.3f ;" \
        [expr {double($x0) / $::dbu}] [expr {double($y0) / $::dbu}] [expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}]]
    }
  }
  return $ports
}

set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set ports [straps $net]
    if {![llength $ports]} {
      error "hand-off: no straps of [$net getName] for its supply pin"
    }
    dict set supplies [$net getName] $ports
  }
}

# OBSTRUCTIONS
# Layers above the top routing layer belong to the grid, whose straps are
# now pins, so their blanket obstructions go.
proc above_limit {name} {
  set layer [$::tech findLayer $name]
  return [expr {$layer ne "NULL" && [$layer getRoutingLevel] > $::limit}]
}

set lines {}
set pin ""
set section ""
set skip 0
foreach line [split [read [open $draft]] \n] {
  set words [string trim $line]
  if {[regexp {^PIN (\S+)$} $words -> name]} {
    set pin $name
  } elseif {$pin ne "" && $words eq "END $pin"} {
    set pin ""
  } elseif {$words eq "OBS"} {
    set section obs
  } elseif {$section eq "obs" && $words eq "END"} {
    set section ""
    set skip 0
  }
  if {$pin ne "" && [dict exists $supplies $pin]} {
    if {$words eq "PORT"} {
      lappend lines $line {*}[dict get $supplies $pin]
      set skip 1
      continue
    }
    if {$words eq "END"} {
      set skip 0
    }
  }
  if {$section eq "obs" && [regexp {^LAYER (\S+) ;$} $words -> name]} {
    set skip [above_limit $name]
  }
  if {!$skip} {
    lappend lines $line
  }
}
set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file [join $lines \n]
close $file
file delete $draft
