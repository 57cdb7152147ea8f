source [file join [file dirname [info script]] strip.tcl]
strip_geometry

# DIE
# The core fills the die, since the lanes and the macro columns reach the
# channels and no ring is used at this level.
set ::env(DIE_AREA) [list 0 0 $::strip(die_width) $::strip(die_height)]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "strip: die %.3f x %.3f um, lanes at %.3f %.3f %.3f %.3f, middle block %.3f to %.3f" \
  $::strip(die_width) $::strip(die_height) $::strip(lane0) $::strip(lane1) $::strip(lane2) $::strip(lane3) \
  $::strip(middle_west) $::strip(middle_east)]
