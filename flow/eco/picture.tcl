foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ECO CELLS
# Every cell that the stage added is highlighted, and the second picture frames them. Highlights
# exist only in the GUI, so the script runs under -gui with an offscreen display and exits itself.
set block [ord::get_db_block]
set names {}
foreach path $::env(PICTURE_CELLS) {
  set file [open $path]
  foreach line [split [read $file] \n] {
    # Names keep the database's escapes, so the first word is taken as it stands.
    if {$line ne "" && ![string match "*removed by repair*" $line]} { lappend names [lindex [split $line] 0] }
  }
  close $file
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "picture: no instance $name" }
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 5.0
set area [list [expr {$x0 / $dbu - $margin}] [expr {$y0 / $dbu - $margin}] [expr {$x1 / $dbu + $margin}] [expr {$y1 / $dbu + $margin}]]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
save_image -area $area -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} [file rootname $::env(PICTURE_PNG)]_zoom.png
exit
