# mre_top outline from the partitions

source $::env(LEVEL_DIR)/geometry.tcl

set geometry [top_geometry]
lassign [dict get $geometry die] x0 y0 x1 y1
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" {*}[dict get $geometry core]]

puts [format "outline: lane %.3f x %.3f um, head %.3f x %.3f um, grid %.3f x %.3f um" \
  {*}[dict get $geometry lane] {*}[dict get $geometry head] {*}[dict get $geometry grid]]
puts [format "outline: die %.3f x %.3f um (%.3f:1), lane channels %.3f um, band %.3f um" \
  $x1 $y1 [expr {$x1 / $y1}] [dict get $geometry channel] [dict get $geometry band]]
